// Error map that spreads the two stream phase errors over the four oscillators.
module pnt_error_map (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic [1:0]         stream_en,
  input  logic signed [15:0] pe [2],
  input  logic signed [15:0] map [4][2],   // [oscillator][stream]
  output logic signed [31:0] product [4][2]
);

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic signed [15:0] column_map [4];
    logic signed [31:0] column_product [4];

    for (genvar k = 0; k < 4; k++) begin : g_oscillator
      assign column_map[k] = map[k][s];
      assign product[k][s] = column_product[k];
    end

    pnt_map_column u_column (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .valid   (valid),
      .enable  (stream_en[s]),
      .pe      (pe[s]),
      .map     (column_map),
      .product (column_product)
    );
  end

endmodule
