// Turns the decision error of one stream back into the equalizer frame for the LMS update.
module pnt_error_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [9:5]         load,     // stage loads, indexed by edge
  input  logic signed [11:0] c,        // transmit operand register of this stream
  input  logic signed [11:0] s,
  input  logic signed [13:0] e_re,
  input  logic signed [13:0] e_im,
  output logic signed [13:0] eb_re,
  output logic signed [13:0] eb_im
);

  logic [9:5] clk_stage;

  for (genvar k = 5; k <= 9; k++) begin : g_gate
    pnt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage[k])
    );
  end

  // OPERANDS OF THIS SAMPLE
  // The operands that turned the sample at edge 5 travel with it, because the
  // operand register can change at any later edge.
  logic signed [11:0] c_edge5;
  logic signed [11:0] s_edge5;
  logic signed [11:0] c_edge6;
  logic signed [11:0] s_edge6;
  logic signed [11:0] c_edge7;
  logic signed [11:0] s_edge7;

  always_ff @(posedge clk_stage[5] or negedge rst_n) begin
    if (!rst_n) begin
      c_edge5 <= '0;
      s_edge5 <= '0;
    end else begin
      c_edge5 <= c;
      s_edge5 <= s;
    end
  end

  always_ff @(posedge clk_stage[6] or negedge rst_n) begin
    if (!rst_n) begin
      c_edge6 <= '0;
      s_edge6 <= '0;
    end else begin
      c_edge6 <= c_edge5;
      s_edge6 <= s_edge5;
    end
  end

  always_ff @(posedge clk_stage[7] or negedge rst_n) begin
    if (!rst_n) begin
      c_edge7 <= '0;
      s_edge7 <= '0;
    end else begin
      c_edge7 <= c_edge6;
      s_edge7 <= s_edge6;
    end
  end

  // PRODUCTS
  logic signed [25:0] re_c;
  logic signed [25:0] im_s;
  logic signed [25:0] re_s;
  logic signed [25:0] im_c;

  always_ff @(posedge clk_stage[8] or negedge rst_n) begin
    if (!rst_n) begin
      re_c <= '0;
      im_s <= '0;
      re_s <= '0;
      im_c <= '0;
    end else begin
      re_c <= 26'(e_re) * 26'(c_edge7);
      im_s <= 26'(e_im) * 26'(s_edge7);
      re_s <= 26'(e_re) * 26'(s_edge7);
      im_c <= 26'(e_im) * 26'(c_edge7);
    end
  end

  // ROUNDED SUM
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;
  logic signed [13:0] next_re;
  logic signed [13:0] next_im;

  assign rounded_re = 16'((27'(re_c) - 27'(im_s) + 27'sd1024) >>> 11);
  assign rounded_im = 16'((27'(re_s) + 27'(im_c) + 27'sd1024) >>> 11);

  assign next_re = (rounded_re[15:13] != {3{rounded_re[15]}}) ? {rounded_re[15], {13{~rounded_re[15]}}} : rounded_re[13:0];
  assign next_im = (rounded_im[15:13] != {3{rounded_im[15]}}) ? {rounded_im[15], {13{~rounded_im[15]}}} : rounded_im[13:0];

  always_ff @(posedge clk_stage[9] or negedge rst_n) begin
    if (!rst_n) begin
      eb_re <= '0;
      eb_im <= '0;
    end else begin
      eb_re <= next_re;
      eb_im <= next_im;
    end
  end

endmodule
