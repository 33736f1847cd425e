// Decision-directed phase detector of one stream, Im(z conj(d)) scaled per QAM order.
module pnt_phase_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic [2:0]         qam,
  input  logic signed [13:0] z_re,
  input  logic signed [13:0] z_im,
  input  logic [6:0]         d_re_booth,   // radix-4 digits from the slicer
  input  logic [6:0]         d_im_booth,
  input  logic               clip_in,
  output logic signed [15:0] pe,
  output logic signed [13:0] z_re_held,
  output logic signed [13:0] z_im_held,
  output logic               clip
);

  // PARTIAL PRODUCTS
  // A negative digit adds the inverted row and a one at the row's lowest bit.
  // Flipping the digit signs of d_im subtracts z_re d_im, so the whole
  // difference is one sum with a single carry chain. |z d| stays below 2^18,
  // so 20 bits hold the difference.
  function automatic logic [19:0] row(input logic signed [13:0] z, input logic negative, input logic one, input logic two);
    logic [19:0] multiple;
    multiple = ({20{one}} & 20'(z)) | ({20{two}} & (20'(z) << 1));
    return multiple ^ {20{negative}};
  endfunction

  logic [2:0]         negative_re;
  logic [2:0]         negative_im;
  logic [19:0]        row_re [3];
  logic [19:0]        row_im [3];
  logic [19:0]        correction;
  logic signed [19:0] cross_product;

  assign negative_re = {d_re_booth[6], d_re_booth[3], d_re_booth[0]};
  assign negative_im = ~{d_im_booth[6], d_im_booth[3], d_im_booth[0]};

  assign row_re[0] = row(z_im, negative_re[0], 1'b1, 1'b0);
  assign row_re[1] = row(z_im, negative_re[1], d_re_booth[1], d_re_booth[2]);
  assign row_re[2] = row(z_im, negative_re[2], d_re_booth[4], d_re_booth[5]);
  assign row_im[0] = row(z_re, negative_im[0], 1'b1, 1'b0);
  assign row_im[1] = row(z_re, negative_im[1], d_im_booth[1], d_im_booth[2]);
  assign row_im[2] = row(z_re, negative_im[2], d_im_booth[4], d_im_booth[5]);

  assign correction = 20'({negative_re[2], 1'b0, negative_re[1], 1'b0, negative_re[0]})
                    + 20'({negative_im[2], 1'b0, negative_im[1], 1'b0, negative_im[0]});

  assign cross_product = row_re[0] + (row_re[1] << 2) + (row_re[2] << 4)
                       + row_im[0] + (row_im[1] << 2) + (row_im[2] << 4)
                       + correction;

  // SHIFT AND SATURATION
  // The clamp is decided on the unshifted difference against 2^(15+g), beside
  // the shift. Shifts of 5 and more cannot leave 16 bits.
  logic [4:0]         shift_select;
  logic signed [15:0] shifted;
  logic               overflow;
  logic signed [15:0] next_pe;

  always_comb begin
    case (qam)
      3'd0:    shift_select = 5'b00001;
      3'd1:    shift_select = 5'b00010;
      3'd2:    shift_select = 5'b00100;
      3'd3:    shift_select = 5'b01000;
      default: shift_select = 5'b10000;
    endcase
  end

  assign shifted = ({16{shift_select[0]}} & 16'(cross_product >>> 1))
                 | ({16{shift_select[1]}} & 16'(cross_product >>> 3))
                 | ({16{shift_select[2]}} & 16'(cross_product >>> 5))
                 | ({16{shift_select[3]}} & 16'(cross_product >>> 7))
                 | ({16{shift_select[4]}} & 16'(cross_product >>> 9));

  assign overflow = (shift_select[0] & (cross_product[19:16] != {4{cross_product[19]}}))
                  | (shift_select[1] & (cross_product[19:18] != {2{cross_product[19]}}));
  assign next_pe  = overflow ? {cross_product[19], {15{~cross_product[19]}}} : shifted;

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
