// Complex rotator that turns a sample back by the phase of one oscillator.
module pnt_rotator #(
  parameter int IN_W     = 10,
  parameter int OUT_W    = 12,
  parameter int SHIFT    = 10,
  parameter bit SATURATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    load_products,
  input  logic                    load_sum,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  input  logic                    clip_in,       // carried beside the products
  input  logic signed [11:0]      c,
  input  logic signed [11:0]      s,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im,
  output logic                    clip
);

  localparam int PRODUCT_W = IN_W + 12;
  localparam int SUM_W     = PRODUCT_W + 1;
  localparam int ROUNDED_W = SATURATE ? SUM_W - SHIFT : OUT_W;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(2 ** (SHIFT - 1));

  // PRODUCT STAGE
  logic                        clk_products;
  logic signed [PRODUCT_W-1:0] re_c;
  logic signed [PRODUCT_W-1:0] im_s;
  logic signed [PRODUCT_W-1:0] im_c;
  logic signed [PRODUCT_W-1:0] re_s;
  logic                        clip_held;

  pnt_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (load_products),
    .test_enable (scan_en),
    .gated_clk   (clk_products)
  );

  always_ff @(posedge clk_products or negedge rst_n) begin
    if (!rst_n) begin
      re_c      <= '0;
      im_s      <= '0;
      im_c      <= '0;
      re_s      <= '0;
      clip_held <= 1'b0;
    end else begin
      re_c      <= PRODUCT_W'(in_re) * PRODUCT_W'(c);
      im_s      <= PRODUCT_W'(in_im) * PRODUCT_W'(s);
      im_c      <= PRODUCT_W'(in_im) * PRODUCT_W'(c);
      re_s      <= PRODUCT_W'(in_re) * PRODUCT_W'(s);
      clip_held <= clip_in;
    end
  end

  // ROUNDED SUM
  logic signed [ROUNDED_W-1:0] rounded_re;
  logic signed [ROUNDED_W-1:0] rounded_im;
  logic signed [OUT_W-1:0]     next_re;
  logic signed [OUT_W-1:0]     next_im;
  logic                        overflow;

  assign rounded_re = ROUNDED_W'((SUM_W'(re_c) + SUM_W'(im_s) + HALF) >>> SHIFT);
  assign rounded_im = ROUNDED_W'((SUM_W'(im_c) - SUM_W'(re_s) + HALF) >>> SHIFT);

  if (SATURATE) begin : g_saturate
    logic overflow_re;
    logic overflow_im;

    assign overflow_re = rounded_re[ROUNDED_W-1:OUT_W-1] != {(ROUNDED_W - OUT_W + 1){rounded_re[ROUNDED_W-1]}};
    assign overflow_im = rounded_im[ROUNDED_W-1:OUT_W-1] != {(ROUNDED_W - OUT_W + 1){rounded_im[ROUNDED_W-1]}};
    assign next_re     = overflow_re ? {rounded_re[ROUNDED_W-1], {(OUT_W - 1){~rounded_re[ROUNDED_W-1]}}} : rounded_re[OUT_W-1:0];
    assign next_im     = overflow_im ? {rounded_im[ROUNDED_W-1], {(OUT_W - 1){~rounded_im[ROUNDED_W-1]}}} : rounded_im[OUT_W-1:0];
    assign overflow    = overflow_re | overflow_im | clip_held;
  end else begin : g_wrap
    // receive rotator output cannot leave 12 bits, so no clamp is built
    assign next_re  = rounded_re;
    assign next_im  = rounded_im;
    assign overflow = clip_held;
  end

  // OUTPUT STAGE
  logic clk_sum;

  pnt_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (load_sum),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
      clip   <= 1'b0;
    end else begin
      out_re <= next_re;
      out_im <= next_im;
      clip   <= overflow;
    end
  end

endmodule
