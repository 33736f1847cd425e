// Oscillator error and second-order loop filter of one oscillator.
module pnt_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load_error,
  input  logic               update,
  input  logic               clear,
  input  logic signed [31:0] product [2],
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  output logic [23:0]        u
);

  // OSCILLATOR ERROR
  logic               clk_error;
  logic signed [18:0] rounded;
  logic signed [15:0] next_oe;
  logic signed [15:0] oe;

  assign rounded = 19'((33'(product[0]) + 33'(product[1]) + 33'sd8192) >>> 14);

  assign next_oe = (rounded[18:15] != {4{rounded[18]}}) ? {rounded[18], {15{~rounded[18]}}} : rounded[15:0];

  pnt_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (load_error),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  always_ff @(posedge clk_error or negedge rst_n) begin
    if (!rst_n) begin
      oe <= '0;
    end else begin
      oe <= next_oe;
    end
  end

  // PROPORTIONAL AND INTEGRAL PATHS
  logic        clk_filter;
  logic [23:0] oe_wide;
  logic [23:0] proportional;
  logic [23:0] integral_step;
  logic [23:0] integral;

  assign oe_wide       = 24'(oe);
  assign proportional  = oe_wide << kp;
  assign integral_step = oe_wide << ki;

  pnt_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (update | clear),
    .test_enable (scan_en),
    .gated_clk   (clk_filter)
  );

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      u        <= '0;
    end else if (clear) begin
      integral <= '0;
      u        <= '0;
    end else begin
      integral <= integral + integral_step;
      u        <= proportional + integral + integral_step;
    end
  end

endmodule
