// Output buffer bank (256x32, two ports) with a clock gate and read register per port.
module pnt_sram_obuf (
  input  logic        clk_a,
  input  logic        rst_a_n,
  input  logic        clk_b,
  input  logic        rst_b_n,
  input  logic        scan_en,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_rdata,     // port A read data (BIST only), two cycles after the access
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_read,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,     // port B read data, two cycles after the access
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic        gated_clk_a;
  logic        gated_clk_b;
  logic        a_read_now;
  logic        a_read_done;
  logic        b_read_now;
  logic        b_read_done;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // CLOCK GATES
  assign a_read_now = a_bist_en & a_bist_men & a_bist_ren;
  assign b_read_now = b_bist_en ? (b_bist_men & b_bist_ren) : b_read;

  pnt_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (a_write | a_read_done | a_bist_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_a)
  );

  pnt_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (b_read | b_read_done | b_bist_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_b)
  );

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gated_clk_a),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gated_clk_a),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (gated_clk_b),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (gated_clk_b),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // PORT A READ REGISTER
  always_ff @(posedge gated_clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a_read_done <= 1'b0;
    end else begin
      a_read_done <= a_read_now;
    end
  end

  always_ff @(posedge gated_clk_a) begin
    if (a_read_done) begin
      a_rdata <= a_dout;
    end
  end

  // PORT B READ REGISTER
  always_ff @(posedge gated_clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_read_done <= 1'b0;
    end else begin
      b_read_done <= b_read_now;
    end
  end

  always_ff @(posedge gated_clk_b) begin
    if (b_read_done) begin
      b_rdata <= b_dout;
    end
  end

endmodule
