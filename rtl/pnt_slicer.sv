// Nearest-point decision and decision error of one stream.
module pnt_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic [2:0]         qam,
  input  logic signed [13:0] z_re,
  input  logic signed [13:0] z_im,
  input  logic               clip_in,
  output logic [6:0]         d_re_booth,
  output logic [6:0]         d_im_booth,
  output logic signed [13:0] e_re,
  output logic signed [13:0] e_im,
  output logic signed [13:0] z_re_held,
  output logic signed [13:0] z_im_held,
  output logic               clip
);

  // DECISION
  function automatic logic signed [5:0] decide(input logic signed [4:0] half_units, input logic signed [5:0] limit);
    logic signed [5:0] point;
    point = $signed({half_units, 1'b1});
    if (point > limit) begin
      return limit;
    end
    if (point < -limit) begin
      return -limit;
    end
    return point;
  endfunction

  function automatic logic signed [13:0] error_of(input logic signed [5:0] d, input logic signed [13:0] z);
    logic signed [14:0] difference;
    difference = 15'($signed({d, 8'b0})) - 15'(z);
    if (difference[14] != difference[13]) begin
      return {difference[14], {13{~difference[14]}}};
    end
    return difference[13:0];
  endfunction

  // The decision is odd, so its lowest radix-4 digit is 1 or -1 and only the
  // sign is kept. Layout {neg2, two2, one2, neg1, two1, one1, neg0}.
  function automatic logic [6:0] recode(input logic [5:1] d);
    return {d[5], (d[5] ^ d[4]) & ~(d[4] ^ d[3]), d[4] ^ d[3], d[3], (d[3] ^ d[2]) & ~(d[2] ^ d[1]), d[2] ^ d[1], d[1]};
  endfunction

  logic signed [5:0] limit;
  logic signed [5:0] next_d_re;
  logic signed [5:0] next_d_im;

  always_comb begin
    case (qam)
      3'd0:    limit = 6'sd1;
      3'd1:    limit = 6'sd3;
      3'd2:    limit = 6'sd7;
      3'd3:    limit = 6'sd15;
      default: limit = 6'sd31;
    endcase
  end

  assign next_d_re = decide(z_re[13:9], limit);
  assign next_d_im = decide(z_im[13:9], limit);

  // REGISTERS
  logic clk_slicer;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_slicer)
  );

  always_ff @(posedge clk_slicer or negedge rst_n) begin
    if (!rst_n) begin
      d_re_booth <= '0;
      d_im_booth <= '0;
      e_re       <= '0;
      e_im       <= '0;
      z_re_held  <= '0;
      z_im_held  <= '0;
      clip       <= 1'b0;
    end else begin
      d_re_booth <= recode(next_d_re[5:1]);
      d_im_booth <= recode(next_d_im[5:1]);
      e_re       <= error_of(next_d_re, z_re);
      e_im       <= error_of(next_d_im, z_im);
      z_re_held  <= z_re;
      z_im_held  <= z_im;
      clip       <= clip_in;
    end
  end

endmodule
