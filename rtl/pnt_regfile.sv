// Fabric register file holding the configuration and the control and status words.
module pnt_regfile (
  input  logic                 clk,              // clk_fab root
  input  logic                 rst_n,

  // access from the slave
  input  logic                 write,            // write strobe, data phase
  input  logic [7:2]           addr,
  input  logic                 access_write,
  input  logic [31:0]          wdata,
  output logic [31:0]          rdata,
  output logic                 error,

  // configuration and commit
  output pnt_pkg::pnt_config_t cfg,
  input  logic                 commit_pending,
  input  logic                 commit_restart,
  output logic                 commit_write,
  output logic                 restart_write,

  // status
  input  logic                 sym_in_reset,
  input  logic                 dec_in_reset,
  input  logic [1:0]           lock,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [9:0]           bist_result,
  output logic                 bist_start_write,

  // interrupt registers
  input  logic [3:0]           irq_status,
  input  logic [3:0]           irq_enable,
  output logic                 irq_status_write,
  output logic                 irq_enable_write
);

  localparam logic [31:0] ID_VALUE = 32'h424E5431;

  // WORD DECODE
  logic [5:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_bist_result;
  logic       hit_stream;
  logic       hit_loop_gain;
  logic       hit_lms;
  logic       hit_lock;
  logic       hit_map;
  logic       hit_winit;
  logic       hit_config;
  logic       mapped;
  logic       read_only;

  assign word            = addr[7:2];
  assign hit_id          = (word == 6'h00);
  assign hit_ctrl        = (word == 6'h01);
  assign hit_status      = (word == 6'h02);
  assign hit_irq_status  = (word == 6'h03);
  assign hit_irq_enable  = (word == 6'h04);
  assign hit_bist_result = (word == 6'h05);
  assign hit_stream      = (word == 6'h08);
  assign hit_loop_gain   = (word == 6'h09);
  assign hit_lms         = (word == 6'h0A);
  assign hit_lock        = (word == 6'h0B);
  assign hit_map         = (word[5:3] == 3'b010);
  assign hit_winit       = (word[5:2] == 4'b0110);
  assign hit_config      = (word[5:3] != 3'b000) & (word[5] == 1'b0);

  assign mapped    = hit_id | hit_ctrl | hit_status | hit_irq_status | hit_irq_enable | hit_bist_result
                   | hit_stream | hit_loop_gain | hit_lms | hit_lock | hit_map | hit_winit;
  assign read_only = hit_id | hit_status | hit_bist_result;

  // Writes to RO words get an ERROR like unmapped words, so that a wrong
  // address in host software shows up at once.
  assign error = ~mapped
               | (access_write & read_only)
               | (access_write & hit_config & commit_pending)
               | (~access_write & hit_bist_result & sym_in_reset);

  // CONTROL STROBES
  assign commit_write     = write & hit_ctrl & wdata[0];
  assign restart_write    = wdata[1];
  assign bist_start_write = write & hit_ctrl & wdata[8];
  assign irq_status_write = write & hit_irq_status;
  assign irq_enable_write = write & hit_irq_enable;

  // CONFIGURATION REGISTERS
  logic [1:0]  stream_en;
  logic [3:0]  loop_en;
  logic        lms_en;
  logic [2:0]  qam0;
  logic [2:0]  qam1;
  logic [31:0] loop_gain;
  logic [4:0]  mu;
  logic [13:0] lock_thr;
  logic [15:0] map [8];    // MAP_k_s at index 2k+s
  logic [31:0] winit [4];  // WINIT_ij at index 2i+j
  logic [2:0]  qam0_write;
  logic [2:0]  qam1_write;

  // QAM codes above 4 are stored as 4 (1024 points).
  assign qam0_write = (wdata[18:16] > 3'd4) ? 3'd4 : wdata[18:16];
  assign qam1_write = (wdata[22:20] > 3'd4) ? 3'd4 : wdata[22:20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_en <= 2'd0;
      loop_en   <= 4'd0;
      lms_en    <= 1'b0;
      qam0      <= 3'd0;
      qam1      <= 3'd0;
      loop_gain <= 32'd0;
      mu        <= 5'd0;
      lock_thr  <= 14'd0;
      for (int n = 0; n < 8; n++) begin
        map[n] <= 16'd0;
      end
      for (int n = 0; n < 4; n++) begin
        winit[n] <= 32'd0;
      end
    end else if (write) begin
      if (hit_stream) begin
        stream_en <= wdata[1:0];
        loop_en   <= wdata[7:4];
        lms_en    <= wdata[8];
        qam0      <= qam0_write;
        qam1      <= qam1_write;
      end
      if (hit_loop_gain) begin
        loop_gain <= wdata;
      end
      if (hit_lms) begin
        mu <= wdata[4:0];
      end
      if (hit_lock) begin
        lock_thr <= wdata[13:0];
      end
      if (hit_map) begin
        map[word[2:0]] <= wdata[15:0];
      end
      if (hit_winit) begin
        winit[word[1:0]] <= wdata;
      end
    end
  end

  // CONFIGURATION STRUCT
  always_comb begin
    cfg.stream_en       = stream_en;
    cfg.loop_en         = loop_en;
    cfg.lms_en          = lms_en;
    cfg.qam[0]          = qam0;
    cfg.qam[1]          = qam1;
    cfg.kp[0]           = loop_gain[3:0];
    cfg.ki[0]           = loop_gain[7:4];
    cfg.kp[1]           = loop_gain[11:8];
    cfg.ki[1]           = loop_gain[15:12];
    cfg.kp[2]           = loop_gain[19:16];
    cfg.ki[2]           = loop_gain[23:20];
    cfg.kp[3]           = loop_gain[27:24];
    cfg.ki[3]           = loop_gain[31:28];
    cfg.mu              = mu;
    cfg.lock_thr        = lock_thr;
    cfg.map[0][0]       = map[0];
    cfg.map[0][1]       = map[1];
    cfg.map[1][0]       = map[2];
    cfg.map[1][1]       = map[3];
    cfg.map[2][0]       = map[4];
    cfg.map[2][1]       = map[5];
    cfg.map[3][0]       = map[6];
    cfg.map[3][1]       = map[7];
    cfg.w_init_re[0][0] = winit[0][15:0];
    cfg.w_init_im[0][0] = winit[0][31:16];
    cfg.w_init_re[0][1] = winit[1][15:0];
    cfg.w_init_im[0][1] = winit[1][31:16];
    cfg.w_init_re[1][0] = winit[2][15:0];
    cfg.w_init_im[1][0] = winit[2][31:16];
    cfg.w_init_re[1][1] = winit[3][15:0];
    cfg.w_init_im[1][1] = winit[3][31:16];
  end

  // READ MUX
  always_comb begin
    rdata = 32'd0;
    if (hit_id) begin
      rdata = ID_VALUE;
    end
    if (hit_ctrl) begin
      rdata[0] = commit_pending;
      rdata[1] = commit_pending & commit_restart;
    end
    if (hit_status) begin
      rdata[0]  = commit_pending;
      rdata[1]  = sym_in_reset;
      rdata[2]  = dec_in_reset;
      rdata[4]  = lock[0];
      rdata[5]  = lock[1];
      rdata[8]  = bist_busy;
      rdata[9]  = bist_done;
      rdata[10] = bist_fail;
    end
    if (hit_irq_status) begin
      rdata[3:0] = irq_status;
    end
    if (hit_irq_enable) begin
      rdata[3:0] = irq_enable;
    end
    if (hit_bist_result) begin
      rdata[9:0] = bist_result;
    end
    if (hit_stream) begin
      rdata[1:0]   = stream_en;
      rdata[7:4]   = loop_en;
      rdata[8]     = lms_en;
      rdata[18:16] = qam0;
      rdata[22:20] = qam1;
    end
    if (hit_loop_gain) begin
      rdata = loop_gain;
    end
    if (hit_lms) begin
      rdata[4:0] = mu;
    end
    if (hit_lock) begin
      rdata[13:0] = lock_thr;
    end
    if (hit_map) begin
      rdata[15:0] = map[word[2:0]];
    end
    if (hit_winit) begin
      rdata = winit[word[1:0]];
    end
  end

endmodule
