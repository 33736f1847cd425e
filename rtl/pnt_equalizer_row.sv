// One output row of the 2x2 complex spatial equalizer.
module pnt_equalizer_row (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load_products,
  input  logic               load_sum,
  input  logic               operand_enable_next,
  input  logic signed [11:0] x_re [2],
  input  logic signed [11:0] x_im [2],
  input  logic signed [15:0] w_re [2],
  input  logic signed [15:0] w_im [2],
  output logic signed [13:0] y_re,
  output logic signed [13:0] y_im,
  output logic               clip
);

  localparam int PRODUCT_W = 28;
  localparam int SUM_W     = 30;
  localparam int ROUNDED_W = SUM_W - 10;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(512);

  // OPERAND ISOLATION
  // x comes from the receive rotators, which keep running while this row is
  // switched off, so it is zeroed ahead of the multipliers. The enable is a copy
  // of the stream enable, loaded here from the same next value as the active
  // configuration, so that the multipliers do not start from the configuration
  // register across the die. It gates load_products too, so every loaded
  // product is unchanged.
  logic               operand_enable;
  logic signed [11:0] x_re_operand [2];
  logic signed [11:0] x_im_operand [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_enable <= 1'b0;
    end else begin
      operand_enable <= operand_enable_next;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_operand
    assign x_re_operand[j] = x_re[j] & {12{operand_enable}};
    assign x_im_operand[j] = x_im[j] & {12{operand_enable}};
  end

  // PRODUCT STAGE
  logic                        clk_products;
  logic signed [PRODUCT_W-1:0] wr_xr [2];
  logic signed [PRODUCT_W-1:0] wi_xi [2];
  logic signed [PRODUCT_W-1:0] wr_xi [2];
  logic signed [PRODUCT_W-1:0] wi_xr [2];

  pnt_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (load_products),
    .test_enable (scan_en),
    .gated_clk   (clk_products)
  );

  for (genvar j = 0; j < 2; j++) begin : g_column
    always_ff @(posedge clk_products or negedge rst_n) begin
      if (!rst_n) begin
        wr_xr[j] <= '0;
        wi_xi[j] <= '0;
        wr_xi[j] <= '0;
        wi_xr[j] <= '0;
      end else begin
        wr_xr[j] <= PRODUCT_W'(w_re[j]) * PRODUCT_W'(x_re_operand[j]);
        wi_xi[j] <= PRODUCT_W'(w_im[j]) * PRODUCT_W'(x_im_operand[j]);
        wr_xi[j] <= PRODUCT_W'(w_re[j]) * PRODUCT_W'(x_im_operand[j]);
        wi_xr[j] <= PRODUCT_W'(w_im[j]) * PRODUCT_W'(x_re_operand[j]);
      end
    end
  end

  // FOUR-TERM SUMS
  logic signed [ROUNDED_W-1:0] rounded_re;
  logic signed [ROUNDED_W-1:0] rounded_im;
  logic                        overflow_re;
  logic                        overflow_im;
  logic signed [13:0]          next_re;
  logic signed [13:0]          next_im;

  assign rounded_re = ROUNDED_W'((SUM_W'(wr_xr[0]) - SUM_W'(wi_xi[0]) + SUM_W'(wr_xr[1]) - SUM_W'(wi_xi[1]) + HALF) >>> 10);
  assign rounded_im = ROUNDED_W'((SUM_W'(wr_xi[0]) + SUM_W'(wi_xr[0]) + SUM_W'(wr_xi[1]) + SUM_W'(wi_xr[1]) + HALF) >>> 10);

  assign overflow_re = rounded_re[ROUNDED_W-1:13] != {(ROUNDED_W - 13){rounded_re[ROUNDED_W-1]}};
  assign overflow_im = rounded_im[ROUNDED_W-1:13] != {(ROUNDED_W - 13){rounded_im[ROUNDED_W-1]}};
  assign next_re     = overflow_re ? {rounded_re[ROUNDED_W-1], {13{~rounded_re[ROUNDED_W-1]}}} : rounded_re[13:0];
  assign next_im     = overflow_im ? {rounded_im[ROUNDED_W-1], {13{~rounded_im[ROUNDED_W-1]}}} : rounded_im[13:0];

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
      y_re <= '0;
      y_im <= '0;
      clip <= 1'b0;
    end else begin
      y_re <= next_re;
      y_im <= next_im;
      clip <= overflow_re | overflow_im;
    end
  end

endmodule
