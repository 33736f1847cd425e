// Trace SRAM (256x16, single port) with its clock gate and read register.
module pnt_sram_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] rdata,       // read data, two cycles after the access
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din
);

  logic        gated_clk;
  logic        read_done;
  logic        read_now;
  logic [15:0] dout;

  // CLOCK GATE
  assign read_now = bist_en ? (bist_men & bist_ren) : read;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (read | write | read_done | bist_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (gated_clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (gated_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_done) begin
      rdata <= dout;
    end
  end

endmodule
