// Bharani-PNT top: phase-noise tracker and 2x2 spatial equalizer.
module bharani #(
  parameter int LMS_ENGINES = 1
) (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic        ant_valid,
  input  logic        ant_pilot,
  input  logic [9:0]  ant0_i,
  input  logic [9:0]  ant0_q,
  input  logic [9:0]  ant1_i,
  input  logic [9:0]  ant1_q,

  input  logic        clk_dec,
  input  logic        rst_dec_n,
  output logic [31:0] dec0_data,
  output logic [31:0] dec1_data,
  output logic        dec0_valid,
  output logic        dec1_valid,
  input  logic        dec0_ready,
  input  logic        dec1_ready,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // SCAN
  // The flow stitches the chains and rewires scan_out.
  assign scan_out = scan_in;

  // CLOCKS AND RESETS
  logic clk_sym_root;
  logic clk_dec_root;
  logic clk_fab_root;
  logic sym_reset_n;        // synchronized
  logic dec_reset_n;
  logic fab_reset_n;
  logic sym_export_sym;
  logic sym_export_fab;
  logic dec_export_dec;
  logic dec_export_sym;
  logic dec_export_fab;
  logic fab_export_sym;
  logic fab_export_fab;

  // SYMBOL DOMAIN NETS
  pnt_pkg::pnt_config_t  cfg_sym;
  logic                  cfg_load;
  logic                  restart;
  logic [1:0]            stream_on;
  logic [1:0]            stream_off;
  logic [1:0]            stream_en_next;
  logic [3:0]            loop_on;
  logic                  cfg_loaded;
  logic [31:0]           samples;
  logic [31:0]           cfg_stamp;
  logic                  accept;
  logic                  in_valid;
  logic                  in_pilot;
  logic [9:0]            in0_i;
  logic [9:0]            in0_q;
  logic [9:0]            in1_i;
  logic [9:0]            in1_q;
  logic [1:0]            word_valid;
  logic [1:0][31:0]      word;
  logic [3:0]            phase_valid;
  logic [3:0][23:0]      phase;
  logic [1:0]            lock_sym;
  logic [1:0][1:0][15:0] w_re;
  logic [1:0][1:0][15:0] w_im;
  logic                  datapath_busy;

  logic [1:0][31:0]      drop_count;
  logic [1:0]            drop_pulse;
  logic [1:0]            obuf_sym_busy;
  logic [1:0]            obuf_held;
  logic [1:0]            obuf_dec_busy;
  logic                  capture_busy;
  logic                  capture_done;
  logic                  trace_busy;

  logic                  mbist_start;
  logic                  mbist_busy;
  logic                  mbist_done;
  logic [9:0]            mbist_fail;
  logic                  mbist_hold;
  logic                  mbist_obuf_hold;
  logic                  mbist_dec_hold;
  logic                  mbist_dec_wake;

  // FABRIC DOMAIN NETS
  pnt_pkg::pnt_config_t  cfg_fab;
  logic                  transfer;
  logic                  reg_write;
  logic [7:2]            reg_addr;
  logic                  access_write;
  logic [31:0]           reg_rdata;
  logic                  reg_error;
  logic                  bridge_access;
  logic [15:0]           bridge_addr;
  logic                  bridge_write;
  logic                  bridge_done;
  logic                  bridge_error;
  logic [31:0]           bridge_rdata;
  logic                  commit_write;
  logic                  restart_write;
  logic                  commit_pending;
  logic                  commit_restart;
  logic                  commit_done;
  logic                  bist_start_write;
  logic                  bist_busy;
  logic [9:0]            bist_result;
  logic                  bist_done_event;
  logic                  irq_status_write;
  logic                  irq_enable_write;
  logic [3:0]            irq_status;
  logic [3:0]            irq_enable;
  logic [1:0]            lock_fab;

  // CROSSING NETS
  logic                  commit_req;
  logic                  commit_ack;
  logic                  cfg_request;
  logic                  bridge_req;
  logic [15:0]           bridge_req_addr;
  logic                  bridge_req_write;
  logic [31:0]           bridge_req_wdata;
  logic                  bridge_ack;
  logic                  bridge_ack_error;
  logic [31:0]           bridge_ack_rdata;

  // TARGET PORTS
  logic                  cap_req;
  logic [15:0]           cap_addr;
  logic                  cap_write;
  logic [31:0]           cap_wdata;
  logic                  cap_ack;
  logic [31:0]           cap_rdata;
  logic                  cap_err;
  logic                  trace_req;
  logic [15:0]           trace_addr;
  logic                  trace_write;
  logic [31:0]           trace_wdata;
  logic                  trace_ack;
  logic [31:0]           trace_rdata;
  logic                  trace_err;

  // BIST PINS OF THE MEMORIES
  logic                  cap_bist_en;
  logic                  cap_bist_men;
  logic                  cap_bist_wen;
  logic                  cap_bist_ren;
  logic [9:0]            cap_bist_addr;
  logic [31:0]           cap_bist_din;
  logic [1:0][31:0]      cap_bist_rdata;
  logic                  trace_bist_en;
  logic                  trace_bist_men;
  logic                  trace_bist_wen;
  logic                  trace_bist_ren;
  logic [7:0]            trace_bist_addr;
  logic [15:0]           trace_bist_din;
  logic [3:0][15:0]      trace_bist_rdata;
  logic                  obuf_a_bist_en;
  logic                  obuf_a_bist_men;
  logic                  obuf_a_bist_wen;
  logic                  obuf_a_bist_ren;
  logic [7:0]            obuf_a_bist_addr;
  logic [31:0]           obuf_a_bist_din;
  logic [3:0][31:0]      obuf_a_bist_rdata;
  logic                  obuf_b_bist_en;
  logic                  obuf_b_bist_men;
  logic                  obuf_b_bist_ren;
  logic [7:0]            obuf_b_bist_addr;
  logic [3:0][31:0]      obuf_b_bist_rdata;

  // WAKE TERMS
  logic                  commit_sym_wake;
  logic                  bridge_sym_wake;
  logic                  irq_sym_wake;
  logic                  commit_fab_wake;
  logic                  bridge_fab_wake;
  logic                  irq_fab_wake;
  logic [7:0]            sym_wake;
  logic [1:0]            dec_wake;
  logic [2:0]            fab_wake;

  assign sym_wake = {datapath_busy, commit_sym_wake, bridge_sym_wake, irq_sym_wake,
                     |obuf_sym_busy, mbist_busy, capture_busy, trace_busy};
  assign dec_wake = {|obuf_dec_busy, mbist_dec_wake};
  assign fab_wake = {commit_fab_wake, bridge_fab_wake, irq_fab_wake};

  // CLOCK AND RESET CONTROL
  pnt_clock_control #(
    .SYM_WAKE_WIDTH (8),
    .DEC_WAKE_WIDTH (2),
    .FAB_WAKE_WIDTH (3)
  ) u_clock_control (
    .clk_sym          (clk_sym),
    .clk_dec          (clk_dec),
    .clk_fab          (clk_fab),
    .rst_sym_n        (rst_sym_n),
    .rst_dec_n        (rst_dec_n),
    .rst_fab_n        (rst_fab_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .clk_sym_root     (clk_sym_root),
    .clk_dec_root     (clk_dec_root),
    .clk_fab_root     (clk_fab_root),
    .sym_reset_n      (sym_reset_n),
    .dec_reset_n      (dec_reset_n),
    .fab_reset_n      (fab_reset_n),
    .sym_export_sym   (sym_export_sym),
    .dec_export_dec   (dec_export_dec),
    .sym_export_fab   (sym_export_fab),
    .dec_export_sym   (dec_export_sym),
    .dec_export_fab   (dec_export_fab),
    .fab_export_sym   (fab_export_sym),
    .fab_export_fab   (fab_export_fab),
    .sym_in_valid     (in_valid),
    .sym_cfg_loaded   (cfg_loaded),
    .sym_wake         (sym_wake),
    .dec_wake         (dec_wake),
    .fab_transfer     (transfer),
    .fab_wake         (fab_wake),
    .bist_start_pin   (bist_start),
    .bist_start_write (bist_start_write),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_result      (bist_result),
    .bist_done_event  (bist_done_event)
  );

  // AHB SLAVE AND REGISTERS
  pnt_ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .clk_root      (clk_fab_root),
    .rst_n         (fab_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .transfer      (transfer),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .access_write  (access_write),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .bridge_access (bridge_access),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .sym_in_reset  (sym_export_fab),
    .bist_busy     (bist_busy),
    .bridge_done   (bridge_done),
    .bridge_error  (bridge_error),
    .bridge_rdata  (bridge_rdata)
  );

  pnt_regfile u_regfile (
    .clk              (clk_fab_root),
    .rst_n            (fab_reset_n),
    .write            (reg_write),
    .addr             (reg_addr),
    .access_write     (access_write),
    .wdata            (ahb_hwdata),
    .rdata            (reg_rdata),
    .error            (reg_error),
    .cfg              (cfg_fab),
    .commit_pending   (commit_pending),
    .commit_restart   (commit_restart),
    .commit_write     (commit_write),
    .restart_write    (restart_write),
    .sym_in_reset     (sym_export_fab),
    .dec_in_reset     (dec_export_fab),
    .lock             (lock_fab),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_result      (bist_result),
    .bist_start_write (bist_start_write),
    .irq_status       (irq_status),
    .irq_enable       (irq_enable),
    .irq_status_write (irq_status_write),
    .irq_enable_write (irq_enable_write)
  );

  pnt_irq u_irq (
    .clk_sym        (clk_sym),
    .clk_sym_root   (clk_sym_root),
    .sym_rst_n      (sym_reset_n),
    .sym_export_sym (sym_export_sym),
    .fab_export_sym (fab_export_sym),
    .capture_done   (capture_done),
    .drop_pulse     (drop_pulse),
    .lock_sym       (lock_sym),
    .sym_wake       (irq_sym_wake),
    .clk_fab        (clk_fab),
    .clk_fab_root   (clk_fab_root),
    .fab_rst_n      (fab_reset_n),
    .commit_done    (commit_done),
    .bist_done      (bist_done_event),
    .status_write   (irq_status_write),
    .enable_write   (irq_enable_write),
    .wdata          (ahb_hwdata[3:0]),
    .irq_status     (irq_status),
    .irq_enable     (irq_enable),
    .lock           (lock_fab),
    .irq            (irq),
    .fab_wake       (irq_fab_wake)
  );

  // COMMIT
  pnt_commit_fab u_commit_fab (
    .clk           (clk_fab),
    .clk_root      (clk_fab_root),
    .rst_n         (fab_reset_n),
    .fab_export    (fab_export_fab),
    .commit_write  (commit_write),
    .restart_write (restart_write),
    .pending       (commit_pending),
    .restart       (commit_restart),
    .done_event    (commit_done),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .cfg_request   (cfg_request),
    .wake          (commit_fab_wake)
  );

  pnt_commit_sym u_commit_sym (
    .clk            (clk_sym),
    .clk_root       (clk_sym_root),
    .rst_n          (sym_reset_n),
    .scan_en        (scan_en),
    .sym_export     (sym_export_sym),
    .fab_export     (fab_export_sym),
    .commit_req     (commit_req),
    .restart_req    (commit_restart),
    .cfg_fab        (cfg_fab),
    .commit_ack     (commit_ack),
    .cfg_request    (cfg_request),
    .in_valid       (in_valid),
    .cfg            (cfg_sym),
    .cfg_load       (cfg_load),
    .restart        (restart),
    .stream_on      (stream_on),
    .stream_off     (stream_off),
    .stream_en_next (stream_en_next),
    .loop_on        (loop_on),
    .cfg_loaded     (cfg_loaded),
    .samples        (samples),
    .cfg_stamp      (cfg_stamp),
    .wake           (commit_sym_wake)
  );

  // BRIDGE
  pnt_bridge_fab u_bridge_fab (
    .clk          (clk_fab),
    .clk_root     (clk_fab_root),
    .rst_n        (fab_reset_n),
    .sym_export   (sym_export_fab),
    .access       (bridge_access),
    .access_addr  (bridge_addr),
    .access_write (bridge_write),
    .access_wdata (ahb_hwdata),
    .done         (bridge_done),
    .error        (bridge_error),
    .rdata        (bridge_rdata),
    .req          (bridge_req),
    .req_addr     (bridge_req_addr),
    .req_write    (bridge_req_write),
    .req_wdata    (bridge_req_wdata),
    .ack          (bridge_ack),
    .ack_error    (bridge_ack_error),
    .ack_rdata    (bridge_ack_rdata),
    .wake         (bridge_fab_wake)
  );

  pnt_bridge_sym u_bridge_sym (
    .clk         (clk_sym),
    .clk_root    (clk_sym_root),
    .rst_n       (sym_reset_n),
    .sym_export  (sym_export_sym),
    .hold        (mbist_hold),
    .req         (bridge_req),
    .req_addr    (bridge_req_addr),
    .req_write   (bridge_req_write),
    .req_wdata   (bridge_req_wdata),
    .ack         (bridge_ack),
    .ack_error   (bridge_ack_error),
    .ack_rdata   (bridge_ack_rdata),
    .cfg_stamp   (cfg_stamp),
    .samples     (samples),
    .drop_count  (drop_count),
    .w_re        (w_re),
    .w_im        (w_im),
    .phase       (phase),
    .cap_req     (cap_req),
    .cap_addr    (cap_addr),
    .cap_write   (cap_write),
    .cap_wdata   (cap_wdata),
    .cap_ack     (cap_ack),
    .cap_rdata   (cap_rdata),
    .cap_err     (cap_err),
    .trace_req   (trace_req),
    .trace_addr  (trace_addr),
    .trace_write (trace_write),
    .trace_wdata (trace_wdata),
    .trace_ack   (trace_ack),
    .trace_rdata (trace_rdata),
    .trace_err   (trace_err),
    .wake        (bridge_sym_wake)
  );

  // DATAPATH
  // Samples are ignored until the configuration is loaded and while BIST
  // holds the symbol domain.
  assign accept = cfg_loaded & ~mbist_hold;

  pnt_datapath #(
    .LMS_ENGINES (LMS_ENGINES)
  ) u_datapath (
    .clk_sym        (clk_sym),
    .clk_root       (clk_sym_root),
    .rst_n          (sym_reset_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .ant_valid      (ant_valid),
    .ant_pilot      (ant_pilot),
    .ant0_i         (ant0_i),
    .ant0_q         (ant0_q),
    .ant1_i         (ant1_i),
    .ant1_q         (ant1_q),
    .cfg            (cfg_sym),
    .cfg_load       (cfg_load),
    .restart        (restart),
    .stream_on      (stream_on),
    .stream_en_next (stream_en_next),
    .loop_on        (loop_on),
    .in_valid       (in_valid),
    .in_pilot       (in_pilot),
    .in0_i          (in0_i),
    .in0_q          (in0_q),
    .in1_i          (in1_i),
    .in1_q          (in1_q),
    .word_valid     (word_valid),
    .word           (word),
    .phase_valid    (phase_valid),
    .phase          (phase),
    .lock           (lock_sym),
    .w_re           (w_re),
    .w_im           (w_im),
    .busy           (datapath_busy)
  );

  // CAPTURE AND TRACE
  pnt_capture u_capture (
    .clk        (clk_sym_root),
    .rst_n      (sym_reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_pilot   (in_pilot),
    .in0_i      (in0_i),
    .in0_q      (in0_q),
    .in1_i      (in1_i),
    .in1_q      (in1_q),
    .tgt_req    (cap_req),
    .tgt_addr   (cap_addr),
    .tgt_write  (cap_write),
    .tgt_wdata  (cap_wdata),
    .tgt_ack    (cap_ack),
    .tgt_rdata  (cap_rdata),
    .tgt_err    (cap_err),
    .hold       (mbist_hold),
    .busy       (capture_busy),
    .done_pulse (capture_done),
    .bist_en    (cap_bist_en),
    .bist_men   (cap_bist_men),
    .bist_wen   (cap_bist_wen),
    .bist_ren   (cap_bist_ren),
    .bist_addr  (cap_bist_addr),
    .bist_din   (cap_bist_din),
    .bist_rdata (cap_bist_rdata)
  );

  pnt_trace u_trace (
    .clk         (clk_sym_root),
    .rst_n       (sym_reset_n),
    .scan_en     (scan_en),
    .phase_valid (phase_valid),
    .phase       (phase),
    .tgt_req     (trace_req),
    .tgt_addr    (trace_addr),
    .tgt_write   (trace_write),
    .tgt_wdata   (trace_wdata),
    .tgt_ack     (trace_ack),
    .tgt_rdata   (trace_rdata),
    .tgt_err     (trace_err),
    .hold        (mbist_hold),
    .busy        (trace_busy),
    .bist_en     (trace_bist_en),
    .bist_men    (trace_bist_men),
    .bist_wen    (trace_bist_wen),
    .bist_ren    (trace_bist_ren),
    .bist_addr   (trace_bist_addr),
    .bist_din    (trace_bist_din),
    .bist_rdata  (trace_bist_rdata)
  );

  // OUTPUT BUFFERS
  pnt_obuf u_obuf (
    .clk_sym             (clk_sym_root),
    .rst_sym_n           (sym_reset_n),
    .clk_dec             (clk_dec_root),
    .clk_dec_free        (clk_dec),
    .rst_dec_n           (dec_reset_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word                (word),
    .stream_off          (stream_off),
    .hold                (mbist_obuf_hold),
    .dec_rst_export_sync (dec_export_sym),
    .drop_count          (drop_count),
    .drop_pulse          (drop_pulse),
    .sym_busy            (obuf_sym_busy),
    .held                (obuf_held),
    .dec_ready           ({dec1_ready, dec0_ready}),
    .dec_valid           ({dec1_valid, dec0_valid}),
    .dec_data            ({dec1_data, dec0_data}),
    .dec_busy            (obuf_dec_busy),
    .dec_hold            (mbist_dec_hold),
    .a_bist_en           (obuf_a_bist_en),
    .a_bist_men          (obuf_a_bist_men),
    .a_bist_wen          (obuf_a_bist_wen),
    .a_bist_ren          (obuf_a_bist_ren),
    .a_bist_addr         (obuf_a_bist_addr),
    .a_bist_din          (obuf_a_bist_din),
    .a_bist_rdata        (obuf_a_bist_rdata),
    .b_bist_en           (obuf_b_bist_en),
    .b_bist_men          (obuf_b_bist_men),
    .b_bist_ren          (obuf_b_bist_ren),
    .b_bist_addr         (obuf_b_bist_addr),
    .b_bist_rdata        (obuf_b_bist_rdata)
  );

  // MEMORY BIST
  pnt_mbist u_mbist (
    .clk_sym             (clk_sym_root),
    .clk_sym_free        (clk_sym),
    .rst_sym_n           (sym_reset_n),
    .clk_dec             (clk_dec_root),
    .clk_dec_free        (clk_dec),
    .rst_dec_n           (dec_reset_n),
    .scan_en             (scan_en),
    .start               (mbist_start),
    .busy                (mbist_busy),
    .done                (mbist_done),
    .fail                (mbist_fail),
    .hold                (mbist_hold),
    .obuf_hold           (mbist_obuf_hold),
    .capture_busy        (capture_busy),
    .trace_busy          (trace_busy),
    .obuf_held           (obuf_held),
    .obuf_busy           (obuf_sym_busy),
    .dec_rst_export_sync (dec_export_sym),
    .dec_rst_export      (dec_export_dec),
    .dec_hold            (mbist_dec_hold),
    .dec_wake            (mbist_dec_wake),
    .cap_bist_en         (cap_bist_en),
    .cap_bist_men        (cap_bist_men),
    .cap_bist_wen        (cap_bist_wen),
    .cap_bist_ren        (cap_bist_ren),
    .cap_bist_addr       (cap_bist_addr),
    .cap_bist_din        (cap_bist_din),
    .cap_bist_rdata      (cap_bist_rdata),
    .trace_bist_en       (trace_bist_en),
    .trace_bist_men      (trace_bist_men),
    .trace_bist_wen      (trace_bist_wen),
    .trace_bist_ren      (trace_bist_ren),
    .trace_bist_addr     (trace_bist_addr),
    .trace_bist_din      (trace_bist_din),
    .trace_bist_rdata    (trace_bist_rdata),
    .obuf_a_bist_en      (obuf_a_bist_en),
    .obuf_a_bist_men     (obuf_a_bist_men),
    .obuf_a_bist_wen     (obuf_a_bist_wen),
    .obuf_a_bist_ren     (obuf_a_bist_ren),
    .obuf_a_bist_addr    (obuf_a_bist_addr),
    .obuf_a_bist_din     (obuf_a_bist_din),
    .obuf_a_bist_rdata   (obuf_a_bist_rdata),
    .obuf_b_bist_en      (obuf_b_bist_en),
    .obuf_b_bist_men     (obuf_b_bist_men),
    .obuf_b_bist_ren     (obuf_b_bist_ren),
    .obuf_b_bist_addr    (obuf_b_bist_addr),
    .obuf_b_bist_rdata   (obuf_b_bist_rdata)
  );

endmodule
