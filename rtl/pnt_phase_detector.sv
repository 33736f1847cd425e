// Decision-directed phase detector of one stream, Im(z conj(d)) scaled per QAM order.
module pnt_phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic [2:0]         qam,
  input  logic signed [13:0] z_re,
  input  logic signed [13:0] z_im,
  input  logic signed [5:0]  d_re,
  input  logic signed [5:0]  d_im,
  input  logic               clip_in,
  output logic signed [15:0] pe,
  output logic signed [13:0] z_re_held,
  output logic signed [13:0] z_im_held,
  output logic               clip
);

  // CROSS PRODUCT
  logic signed [20:0] cross_product;
  logic [3:0]         gain_shift;
  logic signed [20:0] scaled;
  logic signed [15:0] next_pe;

  assign cross_product = 21'(z_im) * 21'(d_re) - 21'(z_re) * 21'(d_im);

  always_comb begin
    case (qam)
      3'd0:    gain_shift = 4'd1;
      3'd1:    gain_shift = 4'd3;
      3'd2:    gain_shift = 4'd5;
      3'd3:    gain_shift = 4'd7;
      default: gain_shift = 4'd9;
    endcase
  end

  assign scaled = cross_product >>> gain_shift;

  assign next_pe = (scaled[20:15] != {6{scaled[20]}}) ? {scaled[20], {15{~scaled[20]}}} : scaled[15:0];

  // REGISTERS
  logic clk_detector;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_detector)
  );

  always_ff @(posedge clk_detector or negedge rst_n) begin
    if (!rst_n) begin
      pe        <= '0;
      z_re_held <= '0;
      z_im_held <= '0;
      clip      <= 1'b0;
    end else begin
      pe        <= next_pe;
      z_re_held <= z_re;
      z_im_held <= z_im;
      clip      <= clip_in;
    end
  end

endmodule
