// Datapath of the phase-noise tracker, from the antenna port registers to the loop operands.
module pnt_datapath #(
  parameter int LMS_ENGINES = 1
) (
  input  logic                  clk_sym,
  input  logic                  clk_root,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accept,
  input  logic                  ant_valid,
  input  logic                  ant_pilot,
  input  logic [9:0]            ant0_i,
  input  logic [9:0]            ant0_q,
  input  logic [9:0]            ant1_i,
  input  logic [9:0]            ant1_q,
  input  pnt_pkg::pnt_config_t  cfg,
  input  logic                  cfg_load,
  input  logic                  restart,
  input  logic [1:0]            stream_on,
  input  logic [1:0]            stream_en_next,
  input  logic [3:0]            loop_on,
  output logic                  in_valid,
  output logic                  in_pilot,
  output logic [9:0]            in0_i,
  output logic [9:0]            in0_q,
  output logic [9:0]            in1_i,
  output logic [9:0]            in1_q,
  output logic [1:0]            word_valid,
  output logic [1:0][31:0]      word,
  output logic [3:0]            phase_valid,
  output logic [3:0][23:0]      phase,
  output logic [1:0]            lock,
  output logic [1:0][1:0][15:0] w_re,
  output logic [1:0][1:0][15:0] w_im,
  output logic                  busy
);

  // INPUT REGISTER
  pnt_input_stage u_input (
    .clk_sym   (clk_sym),
    .rst_n     (rst_n),
    .accept    (accept),
    .ant_valid (ant_valid),
    .ant_pilot (ant_pilot),
    .ant0_i    (ant0_i),
    .ant0_q    (ant0_q),
    .ant1_i    (ant1_i),
    .ant1_q    (ant1_q),
    .in_valid  (in_valid),
    .in_pilot  (in_pilot),
    .in0_i     (in0_i),
    .in0_q     (in0_q),
    .in1_i     (in1_i),
    .in1_q     (in1_q)
  );

  // STAGE VALID AND PILOT TAGS
  logic [12:0] valid;
  logic [8:0]  pilot;

  assign valid[0] = in_valid;
  assign pilot[0] = in_pilot;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      valid[12:1] <= '0;
      pilot[8:1]  <= '0;
    end else begin
      valid[12:1] <= valid[11:0];
      pilot[8:1]  <= pilot[7:0];
    end
  end

  assign busy = |valid;

  // A stream stage works only on a sample that every earlier stage of that
  // stream took while the stream was enabled, so nothing held from before a
  // switch-off is ever used.
  logic [9:2] stream_valid [2];
  logic [1:0] stream_enable;

  assign stream_enable = cfg.stream_en;

  for (genvar i = 0; i < 2; i++) begin : g_stream_valid
    logic [9:3] held;

    always_ff @(posedge clk_root or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= stream_valid[i][8:2] & {7{stream_enable[i]}};
      end
    end

    assign stream_valid[i] = {held, valid[2]};
  end

  // RESTART CLEARS
  logic [1:0] clear_row;
  logic [3:0] clear_loop;
  logic       clear_all;

  assign clear_all  = cfg_load & restart;
  assign clear_row  = {2{cfg_load}} & ({2{restart}} | stream_on);
  assign clear_loop = {4{cfg_load}} & ({4{restart}} | loop_on);

  // OSCILLATOR OPERANDS
  logic signed [11:0] operand_c [4];
  logic signed [11:0] operand_s [4];

  // RECEIVE ROTATORS
  logic signed [9:0]  sample_re [2];
  logic signed [9:0]  sample_im [2];
  logic signed [11:0] x_re [2];
  logic signed [11:0] x_im [2];

  assign sample_re[0] = in0_i;
  assign sample_im[0] = in0_q;
  assign sample_re[1] = in1_i;
  assign sample_im[1] = in1_q;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic unused_clip;

    pnt_rotator #(
      .IN_W     (10),
      .OUT_W    (12),
      .SHIFT    (10),
      .SATURATE (1'b0)
    ) u_rx_rotator (
      .clk           (clk_root),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load_products (valid[0]),
      .load_sum      (valid[1]),
      .in_re         (sample_re[a]),
      .in_im         (sample_im[a]),
      .clip_in       (1'b0),
      .c             (operand_c[a]),
      .s             (operand_s[a]),
      .out_re        (x_re[a]),
      .out_im        (x_im[a]),
      .clip          (unused_clip)
    );
  end

  // STREAMS
  logic signed [15:0] coef_re [2][2];
  logic signed [15:0] coef_im [2][2];
  logic signed [13:0] e_re [2];
  logic signed [13:0] e_im [2];
  logic signed [15:0] pe [2];

  for (genvar i = 0; i < 2; i++) begin : g_stream
    logic [8:3]         load;
    logic signed [13:0] y_re;
    logic signed [13:0] y_im;
    logic               clip_y;
    logic signed [13:0] z_re;
    logic signed [13:0] z_im;
    logic               clip_z;
    logic [6:0]         d_re_booth;
    logic [6:0]         d_im_booth;
    logic signed [13:0] z_re_decided;
    logic signed [13:0] z_im_decided;
    logic               clip_decided;
    logic signed [13:0] z_re_word;
    logic signed [13:0] z_im_word;
    logic               clip_word;
    logic signed [15:0] row_re [2];
    logic signed [15:0] row_im [2];

    assign row_re[0] = coef_re[i][0];
    assign row_re[1] = coef_re[i][1];
    assign row_im[0] = coef_im[i][0];
    assign row_im[1] = coef_im[i][1];

    assign load = stream_valid[i][7:2] & {6{stream_enable[i]}};

    // equalizer row
    pnt_equalizer_row u_equalizer_row (
      .clk                 (clk_root),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .load_products       (load[3]),
      .load_sum            (load[4]),
      .operand_enable_next (stream_en_next[i]),
      .x_re                (x_re),
      .x_im                (x_im),
      .w_re                (row_re),
      .w_im                (row_im),
      .y_re                (y_re),
      .y_im                (y_im),
      .clip                (clip_y)
    );

`ifndef SYNTHESIS
    // Simulation check that the row's copy follows the active stream enable.
    always @(posedge clk_root) begin
      if (rst_n && u_equalizer_row.operand_enable != stream_enable[i]) begin
        $error("pnt_datapath: operand enable copy of row %0d differs from the stream enable", i);
      end
    end
`endif

    // transmit rotator
    pnt_rotator #(
      .IN_W     (14),
      .OUT_W    (14),
      .SHIFT    (11),
      .SATURATE (1'b1)
    ) u_tx_rotator (
      .clk           (clk_root),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load_products (load[5]),
      .load_sum      (load[6]),
      .in_re         (y_re),
      .in_im         (y_im),
      .clip_in       (clip_y),
      .c             (operand_c[2+i]),
      .s             (operand_s[2+i]),
      .out_re        (z_re),
      .out_im        (z_im),
      .clip          (clip_z)
    );

    // slicer and detector
    pnt_slicer u_slicer (
      .clk        (clk_root),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (load[7]),
      .qam        (cfg.qam[i]),
      .z_re       (z_re),
      .z_im       (z_im),
      .clip_in    (clip_z),
      .d_re_booth (d_re_booth),
      .d_im_booth (d_im_booth),
      .e_re       (e_re[i]),
      .e_im       (e_im[i]),
      .z_re_held  (z_re_decided),
      .z_im_held  (z_im_decided),
      .clip       (clip_decided)
    );

    pnt_phase_detector u_phase_detector (
      .clk        (clk_root),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (load[8]),
      .qam        (cfg.qam[i]),
      .z_re       (z_re_decided),
      .z_im       (z_im_decided),
      .d_re_booth (d_re_booth),
      .d_im_booth (d_im_booth),
      .clip_in    (clip_decided),
      .pe         (pe[i]),
      .z_re_held  (z_re_word),
      .z_im_held  (z_im_word),
      .clip       (clip_word)
    );

    pnt_lock_detector u_lock_detector (
      .clk       (clk_root),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .update    (load[8]),
      .clear     (clear_row[i]),
      .e_re      (e_re[i]),
      .e_im      (e_im[i]),
      .threshold (cfg.lock_thr),
      .lock      (lock[i])
    );

    // output word
    always_ff @(posedge clk_root or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[i] <= 1'b0;
      end else begin
        word_valid[i] <= load[8];
      end
    end

    assign word[i] = {pilot[8], lock[i], 1'b0, clip_word, z_re_word, z_im_word};
  end

  // ERROR MAP
  logic signed [15:0] map [4][2];
  logic signed [31:0] map_product [4][2];

  for (genvar k = 0; k < 4; k++) begin : g_map_row
    for (genvar s = 0; s < 2; s++) begin : g_map_column
      assign map[k][s] = cfg.map[k][s];
    end
  end

  logic [1:0] map_enable;

  assign map_enable[0] = stream_valid[0][8] & stream_enable[0];
  assign map_enable[1] = stream_valid[1][8] & stream_enable[1];

  pnt_error_map u_error_map (
    .clk       (clk_root),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (valid[8]),
    .stream_en (map_enable),
    .pe        (pe),
    .map       (map),
    .product   (map_product)
  );

  // LOOPS AND NCOS
  for (genvar k = 0; k < 4; k++) begin : g_loop
    logic               enable;
    logic [23:0]        u;
    logic signed [31:0] product [2];

    assign enable     = cfg.loop_en[k];
    assign product[0] = map_product[k][0];
    assign product[1] = map_product[k][1];

    pnt_loop_filter u_loop_filter (
      .clk        (clk_root),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load_error (valid[9] & enable),
      .update     (valid[10] & enable),
      .clear      (clear_loop[k]),
      .product    (product),
      .kp         (cfg.kp[k]),
      .ki         (cfg.ki[k]),
      .u          (u)
    );

    pnt_nco u_nco (
      .clk           (clk_root),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .advance       (valid[11] & enable),
      .load_operands (valid[12] & enable),
      .clear         (clear_loop[k]),
      .u             (u),
      .phase         (phase[k]),
      .phase_valid   (phase_valid[k]),
      .c             (operand_c[k]),
      .s             (operand_s[k])
    );
  end

  // LMS
  logic signed [15:0] w_init_re [2][2];
  logic signed [15:0] w_init_im [2][2];
  logic signed [11:0] tx_c [2];
  logic signed [11:0] tx_s [2];

  assign tx_c[0] = operand_c[2];
  assign tx_c[1] = operand_c[3];
  assign tx_s[0] = operand_s[2];
  assign tx_s[1] = operand_s[3];

  for (genvar i = 0; i < 2; i++) begin : g_coef_row
    for (genvar j = 0; j < 2; j++) begin : g_coef_column
      assign w_init_re[i][j] = cfg.w_init_re[i][j];
      assign w_init_im[i][j] = cfg.w_init_im[i][j];
      assign w_re[i][j]      = coef_re[i][j];
      assign w_im[i][j]      = coef_im[i][j];
    end
  end

  pnt_lms #(
    .LMS_ENGINES (LMS_ENGINES)
  ) u_lms (
    .clk          (clk_root),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid[9:2]),
    .stream_valid (stream_valid),
    .stream_en    (stream_enable),
    .lms_en       (cfg.lms_en),
    .mu           (cfg.mu),
    .w_init_re    (w_init_re),
    .w_init_im    (w_init_im),
    .clear_row    (clear_row),
    .clear_slot   (clear_all),
    .x_re         (x_re),
    .x_im         (x_im),
    .e_re         (e_re),
    .e_im         (e_im),
    .tx_c         (tx_c),
    .tx_s         (tx_s),
    .w_re         (coef_re),
    .w_im         (coef_im)
  );

endmodule
