// Writer, reader and bank hand-over crossing of one output stream.
module pnt_obuf_stream (
  input  logic             clk_sym,
  input  logic             rst_sym_n,
  input  logic             clk_dec,
  input  logic             clk_dec_free,
  input  logic             rst_dec_n,
  input  logic             scan_en,

  // SYMBOL SIDE
  input  logic             word_valid,
  input  logic [31:0]      word,
  input  logic             stream_off,
  input  logic             hold,
  input  logic             dec_rst_export_sync,
  output logic [31:0]      drop_count,
  output logic             drop_pulse,
  output logic             sym_busy,
  output logic             held,
  output logic [1:0]       bank_write,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data,

  // DECODER SIDE
  input  logic             dec_ready,
  output logic             dec_valid,
  output logic [31:0]      dec_data,
  input  logic             dec_hold,
  output logic             dec_busy,
  output logic [1:0]       bank_read,
  output logic [7:0]       read_addr,
  input  logic [1:0][31:0] bank_rdata
);

  logic [1:0]      full;
  logic [1:0][7:0] last;
  logic            restart_req;
  logic [1:0]      taken;
  logic            restart_ack;

  pnt_obuf_writer u_writer (
    .clk                 (clk_sym),
    .rst_n               (rst_sym_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word                (word),
    .stream_off          (stream_off),
    .hold                (hold),
    .dec_rst_export_sync (dec_rst_export_sync),
    .taken               (taken),
    .restart_ack         (restart_ack),
    .full                (full),
    .last                (last),
    .restart_req         (restart_req),
    .bank_write          (bank_write),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .drop_count          (drop_count),
    .drop_pulse          (drop_pulse),
    .busy                (sym_busy),
    .held                (held)
  );

  pnt_obuf_reader u_reader (
    .clk          (clk_dec),
    .clk_free     (clk_dec_free),
    .rst_n        (rst_dec_n),
    .scan_en      (scan_en),
    .full         (full),
    .last         (last),
    .restart_req  (restart_req),
    .hold         (dec_hold),
    .taken        (taken),
    .restart_ack  (restart_ack),
    .bank_read    (bank_read),
    .read_addr    (read_addr),
    .bank_rdata   (bank_rdata),
    .ready        (dec_ready),
    .valid        (dec_valid),
    .data         (dec_data),
    .busy         (dec_busy)
  );

endmodule
