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
  logic               zeroed;
  logic               load;
  logic signed [15:0] pe_masked;

  assign load      = valid & (enable | ~zeroed);
  assign pe_masked = enable ? pe : 16'sd0;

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
        product[k] <= 32'(map[k]) * 32'(pe_masked);
      end
    end
  end

endmodule
