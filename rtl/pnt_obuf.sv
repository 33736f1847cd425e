// Ping-pong output buffers of both streams with their four banks.
module pnt_obuf (
  input  logic             clk_sym,
  input  logic             rst_sym_n,
  input  logic             clk_dec,
  input  logic             clk_dec_free,
  input  logic             rst_dec_n,
  input  logic             scan_en,

  // SYMBOL SIDE
  input  logic [1:0]       word_valid,
  input  logic [1:0][31:0] word,
  input  logic [1:0]       stream_off,
  input  logic             hold,
  input  logic             dec_rst_export_sync,
  output logic [1:0][31:0] drop_count,
  output logic [1:0]       drop_pulse,
  output logic [1:0]       sym_busy,
  output logic [1:0]       held,

  // DECODER SIDE
  input  logic [1:0]       dec_ready,
  output logic [1:0]       dec_valid,
  output logic [1:0][31:0] dec_data,
  input  logic             dec_hold,
  output logic [1:0]       dec_busy,

  // BIST
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [31:0]      a_bist_din,
  output logic [3:0][31:0] a_bist_rdata,        // index 2 * stream + bank
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  output logic [3:0][31:0] b_bist_rdata
);

  logic [1:0][1:0]       bank_write;
  logic [1:0][7:0]       write_addr;
  logic [1:0][31:0]      write_data;
  logic [1:0][1:0]       bank_read;
  logic [1:0][7:0]       read_addr;
  logic [1:0][1:0][31:0] bank_rdata;

  // STREAMS
  for (genvar i = 0; i < 2; i++) begin : g_stream
    pnt_obuf_stream u_stream (
      .clk_sym             (clk_sym),
      .rst_sym_n           (rst_sym_n),
      .clk_dec             (clk_dec),
      .clk_dec_free        (clk_dec_free),
      .rst_dec_n           (rst_dec_n),
      .scan_en             (scan_en),
      .word_valid          (word_valid[i]),
      .word                (word[i]),
      .stream_off          (stream_off[i]),
      .hold                (hold),
      .dec_rst_export_sync (dec_rst_export_sync),
      .drop_count          (drop_count[i]),
      .drop_pulse          (drop_pulse[i]),
      .sym_busy            (sym_busy[i]),
      .held                (held[i]),
      .bank_write          (bank_write[i]),
      .write_addr          (write_addr[i]),
      .write_data          (write_data[i]),
      .dec_ready           (dec_ready[i]),
      .dec_valid           (dec_valid[i]),
      .dec_data            (dec_data[i]),
      .dec_hold            (dec_hold),
      .dec_busy            (dec_busy[i]),
      .bank_read           (bank_read[i]),
      .read_addr           (read_addr[i]),
      .bank_rdata          (bank_rdata[i])
    );
  end

  assign b_bist_rdata = {bank_rdata[1], bank_rdata[0]};

  // BANKS
  pnt_sram_obuf u_obuf_s0_b0 (
    .clk_a       (clk_sym),
    .rst_a_n     (rst_sym_n),
    .clk_b       (clk_dec),
    .rst_b_n     (rst_dec_n),
    .scan_en     (scan_en),
    .a_write     (bank_write[0][0]),
    .a_addr      (write_addr[0]),
    .a_din       (write_data[0]),
    .a_rdata     (a_bist_rdata[0]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_read      (bank_read[0][0]),
    .b_addr      (read_addr[0]),
    .b_rdata     (bank_rdata[0][0]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0)
  );

  pnt_sram_obuf u_obuf_s0_b1 (
    .clk_a       (clk_sym),
    .rst_a_n     (rst_sym_n),
    .clk_b       (clk_dec),
    .rst_b_n     (rst_dec_n),
    .scan_en     (scan_en),
    .a_write     (bank_write[0][1]),
    .a_addr      (write_addr[0]),
    .a_din       (write_data[0]),
    .a_rdata     (a_bist_rdata[1]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_read      (bank_read[0][1]),
    .b_addr      (read_addr[0]),
    .b_rdata     (bank_rdata[0][1]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0)
  );

  pnt_sram_obuf u_obuf_s1_b0 (
    .clk_a       (clk_sym),
    .rst_a_n     (rst_sym_n),
    .clk_b       (clk_dec),
    .rst_b_n     (rst_dec_n),
    .scan_en     (scan_en),
    .a_write     (bank_write[1][0]),
    .a_addr      (write_addr[1]),
    .a_din       (write_data[1]),
    .a_rdata     (a_bist_rdata[2]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_read      (bank_read[1][0]),
    .b_addr      (read_addr[1]),
    .b_rdata     (bank_rdata[1][0]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0)
  );

  pnt_sram_obuf u_obuf_s1_b1 (
    .clk_a       (clk_sym),
    .rst_a_n     (rst_sym_n),
    .clk_b       (clk_dec),
    .rst_b_n     (rst_dec_n),
    .scan_en     (scan_en),
    .a_write     (bank_write[1][1]),
    .a_addr      (write_addr[1]),
    .a_din       (write_data[1]),
    .a_rdata     (a_bist_rdata[3]),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_read      (bank_read[1][1]),
    .b_addr      (read_addr[1]),
    .b_rdata     (bank_rdata[1][1]),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (32'd0)
  );

endmodule
