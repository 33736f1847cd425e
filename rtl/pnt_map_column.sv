// One stream column of the error map, the products of M by the stream phase error.
module pnt_map_column (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               enable,
  input  logic signed [15:0] pe,
  input  logic signed [15:0] map [4],
  output logic signed [31:0] product [4]
);

  // A disabled stream loads zero products once, then the column stays gated.
  // The products are selected after the multipliers, so that the stream enable,
  // which comes from the configuration across the die, stays off their inputs.
  logic zeroed;
  logic load;

  assign load = valid & (enable | ~zeroed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroed <= 1'b1;
    end else if (load) begin
      zeroed <= ~enable;
    end
  end

  // PRODUCTS
  logic clk_column;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_column)
  );

  for (genvar k = 0; k < 4; k++) begin : g_oscillator
    always_ff @(posedge clk_column or negedge rst_n) begin
      if (!rst_n) begin
        product[k] <= '0;
      end else begin
        product[k] <= enable ? 32'(map[k]) * 32'(pe) : 32'd0;
      end
    end
  end

endmodule
