// Pilot-block capture of both antennas into u_cap0 and u_cap1.
module pnt_capture (
  input  logic             clk,                 // clk_sym root
  input  logic             rst_n,
  input  logic             scan_en,

  // INPUT REGISTER
  input  logic             in_valid,
  input  logic             in_pilot,
  input  logic [9:0]       in0_i,
  input  logic [9:0]       in0_q,
  input  logic [9:0]       in1_i,
  input  logic [9:0]       in1_q,

  // TARGET PORT
  input  logic             tgt_req,
  input  logic [15:0]      tgt_addr,
  input  logic             tgt_write,
  input  logic [31:0]      tgt_wdata,
  output logic             tgt_ack,
  output logic [31:0]      tgt_rdata,
  output logic             tgt_err,

  input  logic             hold,
  output logic             busy,
  output logic             done_pulse,

  // BIST
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [1:0][31:0] bist_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ARMED,
    STATE_CAPTURING,
    STATE_HELD
  } state_t;

  state_t      state;
  logic        gated_clk;
  logic        continuous;
  logic [9:0]  capture_addr;
  logic        capture_write;
  logic        ctrl_hit;
  logic        ctrl_write;
  logic        memory_hit;
  logic        readable;
  logic        read_start;
  logic        read_stage0;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_select;
  logic        read_select1;
  logic        read_select2;
  logic [9:0]  read_addr;
  logic [9:0]  macro_addr;
  logic [31:0] sample0;
  logic [31:0] sample1;

  // CLOCK GATE
  assign capture_write = in_valid & ~hold & (((state == STATE_ARMED) & in_pilot) | (state == STATE_CAPTURING));
  assign busy          = read_stage0 | read_stage1 | read_stage2;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (tgt_req | busy | tgt_ack | capture_write | (hold & (state != STATE_IDLE))),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CAPTURE
  assign done_pulse = capture_write & (capture_addr == 10'd1023);

  // A CAP_CTRL write that meets a capture write in the same cycle only stores
  // CONTINUOUS, because ARM and RELEASE have no effect while capturing.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      continuous <= 1'b0;
    end else if (ctrl_write) begin
      continuous <= tgt_wdata[1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      capture_addr <= 10'd0;
    end else if (hold) begin
      state <= STATE_IDLE;
    end else if (capture_write & (capture_addr == 10'd1023)) begin
      state        <= STATE_HELD;
      capture_addr <= 10'd0;
    end else if (capture_write) begin
      state        <= STATE_CAPTURING;
      capture_addr <= capture_addr + 10'd1;
    end else if (ctrl_write & (state == STATE_IDLE) & tgt_wdata[0]) begin
      state        <= STATE_ARMED;
      capture_addr <= 10'd0;
    end else if (ctrl_write & (state == STATE_HELD) & tgt_wdata[2] & (tgt_wdata[0] | tgt_wdata[1])) begin
      state        <= STATE_ARMED;
      capture_addr <= 10'd0;
    end else if (ctrl_write & (state == STATE_HELD) & tgt_wdata[2]) begin
      state <= STATE_IDLE;
    end
  end

  // TARGET DECODE
  assign ctrl_hit   = (tgt_addr == 16'h0100);
  assign memory_hit = (tgt_addr[15:13] == 3'b010);
  assign readable   = (state == STATE_IDLE) | (state == STATE_HELD);
  assign read_start = tgt_req & ~hold & ~tgt_write & memory_hit & readable;
  assign ctrl_write = tgt_req & ~hold & tgt_write & ctrl_hit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tgt_ack   <= 1'b0;
      tgt_err   <= 1'b0;
      tgt_rdata <= 32'd0;
    end else if (read_stage2) begin
      tgt_ack   <= 1'b1;
      tgt_err   <= 1'b0;
      tgt_rdata <= bist_rdata[read_select2];
    end else if (tgt_req & ~read_start) begin
      tgt_ack   <= 1'b1;
      tgt_err   <= hold | ~ctrl_hit;
      tgt_rdata <= {26'd0, state, 2'b00, continuous, 1'b0};
    end else begin
      tgt_ack   <= 1'b0;
      tgt_err   <= 1'b0;
    end
  end

  // MEMORY READ
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage0  <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      read_select  <= 1'b0;
      read_select1 <= 1'b0;
      read_select2 <= 1'b0;
      read_addr    <= 10'd0;
    end else begin
      read_stage0  <= read_start;
      read_stage1  <= read_stage0;
      read_stage2  <= read_stage1;
      read_select1 <= read_select;
      read_select2 <= read_select1;
      if (read_start) begin
        read_select <= tgt_addr[12];
        read_addr   <= tgt_addr[11:2];
      end
    end
  end

  // MEMORIES
  assign macro_addr = read_stage0 ? read_addr : capture_addr;
  assign sample0    = {{6{in0_i[9]}}, in0_i, {6{in0_q[9]}}, in0_q};
  assign sample1    = {{6{in1_i[9]}}, in1_i, {6{in1_q[9]}}, in1_q};

  pnt_sram_cap u_cap0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & ~read_select),
    .write     (capture_write),
    .addr      (macro_addr),
    .din       (sample0),
    .rdata     (bist_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  pnt_sram_cap u_cap1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read      (read_stage0 & read_select),
    .write     (capture_write),
    .addr      (macro_addr),
    .din       (sample1),
    .rdata     (bist_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

endmodule
