// Memory BIST of all ten SRAMs: March C- through the BIST pins, then a port-B pass.
module pnt_mbist (
  input  logic             clk_sym,             // clk_sym root
  input  logic             clk_sym_free,        // clk_sym before the root gate
  input  logic             rst_sym_n,
  input  logic             clk_dec,             // clk_dec root
  input  logic             clk_dec_free,        // clk_dec before the root gate
  input  logic             rst_dec_n,
  input  logic             scan_en,

  // CONTROL
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [9:0]       fail,                // cap0, cap1, obuf s0b0, s0b1, s1b0, s1b1, trace0 to trace3
  output logic             hold,
  output logic             obuf_hold,
  input  logic             capture_busy,
  input  logic             trace_busy,
  input  logic [1:0]       obuf_held,
  input  logic [1:0]       obuf_busy,
  input  logic             dec_rst_export_sync,
  input  logic             dec_rst_export,      // decoder reset export in clk_dec
  output logic             dec_hold,
  output logic             dec_wake,

  // CAPTURE MEMORIES
  output logic             cap_bist_en,
  output logic             cap_bist_men,
  output logic             cap_bist_wen,
  output logic             cap_bist_ren,
  output logic [9:0]       cap_bist_addr,
  output logic [31:0]      cap_bist_din,
  input  logic [1:0][31:0] cap_bist_rdata,

  // TRACE MEMORIES
  output logic             trace_bist_en,
  output logic             trace_bist_men,
  output logic             trace_bist_wen,
  output logic             trace_bist_ren,
  output logic [7:0]       trace_bist_addr,
  output logic [15:0]      trace_bist_din,
  input  logic [3:0][15:0] trace_bist_rdata,

  // OUTPUT BUFFERS
  output logic             obuf_a_bist_en,
  output logic             obuf_a_bist_men,
  output logic             obuf_a_bist_wen,
  output logic             obuf_a_bist_ren,
  output logic [7:0]       obuf_a_bist_addr,
  output logic [31:0]      obuf_a_bist_din,
  input  logic [3:0][31:0] obuf_a_bist_rdata,
  output logic             obuf_b_bist_en,
  output logic             obuf_b_bist_men,
  output logic             obuf_b_bist_ren,
  output logic [7:0]       obuf_b_bist_addr,
  input  logic [3:0][31:0] obuf_b_bist_rdata
);

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_QUIESCE,
    STEP_ENABLE,
    STEP_SETTLE,
    STEP_MARCH,
    STEP_PATTERN,
    STEP_PORTB_SEND,
    STEP_PORTB_WAIT,
    STEP_DRAIN,
    STEP_DISABLE,
    STEP_RESUME
  } step_t;

  step_t      step;
  logic       gated_clk;
  logic [1:0] wait_count;
  logic       enable;
  logic       men_cap;
  logic       men_small;                        // trace and output buffers during March C-
  logic       men_pattern;
  logic       op_write;
  logic       op_read;
  logic [9:0] addr;                             // sequence address
  logic [9:0] op_addr;                          // address at the BIST pins
  logic       data_bit;
  logic       pattern_phase;
  logic [2:0] element;
  logic       second_op;
  logic       down;
  logic       two_ops;
  logic       is_write;
  logic       next_bit;
  logic       last_op;
  logic       last_addr;
  logic       next_down;
  logic       check1;
  logic       check2;
  logic       small1;
  logic       small2;
  logic       expect1;
  logic       expect2;
  logic       request_send;
  logic       request_cancel;
  logic       portb_aborted;
  logic       request_busy;
  logic       request_pending;
  logic       request_phase;
  logic       request_ack;
  logic       request_wake;
  logic       portb_busy;
  logic       result_send;
  logic [3:0] result_data;
  logic       result_busy;
  logic       result_ready;
  logic       result_wake;
  logic [3:0] result;

  // CLOCK GATE
  // The clock stays on after a run until the result crossing is back at rest,
  // otherwise its acknowledge would never drop and clk_dec would stay open.
  assign busy = (step != STEP_IDLE) | result_wake;

  pnt_clock_gate u_gate (
    .clk         (clk_sym),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign down      = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign two_ops   = (element != 3'd0) & (element != 3'd5);
  assign is_write  = (element == 3'd0) | second_op;
  assign next_bit  = second_op ? ~((element == 3'd2) | (element == 3'd4)) : ((element == 3'd2) | (element == 3'd4));
  assign last_op   = ~two_ops | second_op;
  assign last_addr = down ? (addr == 10'd0) : (addr == 10'd1023);

  // SEQUENCE
  // A decoder reset seen before or while the run waits for its port-B pass
  // ends the run. The request is then withdrawn, or never sent.
  assign request_send   = (step == STEP_PORTB_SEND) & ~request_busy & ~dec_rst_export_sync;
  assign request_cancel = (step == STEP_PORTB_WAIT) & dec_rst_export_sync;
  assign portb_aborted  = ((step == STEP_PORTB_SEND) | (step == STEP_PORTB_WAIT)) & dec_rst_export_sync;

  always_ff @(posedge gated_clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      step          <= STEP_IDLE;
      wait_count    <= 2'd0;
      hold          <= 1'b0;
      obuf_hold     <= 1'b0;
      done          <= 1'b0;
      enable        <= 1'b0;
      men_cap       <= 1'b0;
      men_small     <= 1'b0;
      men_pattern   <= 1'b0;
      op_write      <= 1'b0;
      op_read       <= 1'b0;
      addr          <= 10'd0;
      op_addr       <= 10'd0;
      data_bit      <= 1'b0;
      pattern_phase <= 1'b0;
      element       <= 3'd0;
      second_op     <= 1'b0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step      <= STEP_QUIESCE;
            hold      <= 1'b1;
            obuf_hold <= 1'b1;
            done      <= 1'b0;
          end
        end

        STEP_QUIESCE: begin
          if (~capture_busy & ~trace_busy & (obuf_held == 2'b11)) begin
            step       <= STEP_ENABLE;
            wait_count <= 2'd0;
          end
        end

        STEP_ENABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step       <= STEP_SETTLE;
            enable     <= 1'b1;
            wait_count <= 2'd0;
          end
        end

        STEP_SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step      <= STEP_MARCH;
            element   <= 3'd0;
            second_op <= 1'b0;
            addr      <= 10'd0;
          end
        end

        STEP_MARCH: begin
          men_cap   <= 1'b1;
          men_small <= (addr[9:8] == 2'b00);
          op_addr   <= addr;
          op_write  <= is_write;
          op_read   <= ~is_write;
          data_bit  <= next_bit;
          second_op <= ~last_op;
          if (last_op & last_addr & (element == 3'd5)) begin
            step          <= STEP_PATTERN;
            pattern_phase <= 1'b0;
            addr          <= 10'd0;
          end else if (last_op & last_addr) begin
            element <= element + 3'd1;
            addr    <= next_down ? 10'd1023 : 10'd0;
          end else if (last_op) begin
            addr <= down ? addr - 10'd1 : addr + 10'd1;
          end
        end

        STEP_PATTERN: begin
          men_cap     <= 1'b0;
          men_small   <= 1'b0;
          men_pattern <= 1'b1;
          op_write    <= 1'b1;
          op_read     <= 1'b0;
          op_addr     <= addr;
          if (addr == 10'd255) begin
            step <= STEP_PORTB_SEND;
          end else begin
            addr <= addr + 10'd1;
          end
        end

        STEP_PORTB_SEND: begin
          men_pattern <= 1'b0;
          op_write    <= 1'b0;
          if (portb_aborted) begin
            step       <= STEP_DRAIN;
            wait_count <= 2'd0;
          end else if (request_send) begin
            step <= STEP_PORTB_WAIT;
          end
        end

        STEP_PORTB_WAIT: begin
          if (portb_aborted | (result_ready & pattern_phase)) begin
            step       <= STEP_DRAIN;
            wait_count <= 2'd0;
          end else if (result_ready) begin
            step          <= STEP_PATTERN;
            pattern_phase <= 1'b1;
            addr          <= 10'd0;
          end
        end

        STEP_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step       <= STEP_DISABLE;
            enable     <= 1'b0;
            wait_count <= 2'd0;
          end
        end

        STEP_DISABLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            step      <= STEP_RESUME;
            obuf_hold <= 1'b0;
          end
        end

        // Samples stay ignored until both writers have restarted, since a
        // word that met a writer still in its restart would be dropped. A
        // decoder reset ends the wait, and its own restart rules apply.
        default: begin
          if (((obuf_held == 2'b00) & (obuf_busy == 2'b00)) | dec_rst_export_sync) begin
            step <= STEP_IDLE;
            hold <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // BIST PINS
  assign cap_bist_en      = enable;
  assign cap_bist_men     = men_cap;
  assign cap_bist_wen     = op_write;
  assign cap_bist_ren     = op_read;
  assign cap_bist_addr    = op_addr;
  assign cap_bist_din     = {32{data_bit}};

  assign trace_bist_en    = enable;
  assign trace_bist_men   = men_small;
  assign trace_bist_wen   = op_write;
  assign trace_bist_ren   = op_read;
  assign trace_bist_addr  = op_addr[7:0];
  assign trace_bist_din   = {16{data_bit}};

  assign obuf_a_bist_en   = enable;
  assign obuf_a_bist_men  = men_small | men_pattern;
  assign obuf_a_bist_wen  = op_write;
  assign obuf_a_bist_ren  = op_read;
  assign obuf_a_bist_addr = op_addr[7:0];
  assign obuf_a_bist_din  = men_pattern ? ({op_addr[7:0], ~op_addr[7:0], op_addr[7:0], ~op_addr[7:0]} ^ {32{pattern_phase}}) : {32{data_bit}};

  // MARCH C- CHECK
  always_ff @(posedge gated_clk or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      check1  <= 1'b0;
      check2  <= 1'b0;
      small1  <= 1'b0;
      small2  <= 1'b0;
      expect1 <= 1'b0;
      expect2 <= 1'b0;
    end else begin
      check1  <= men_cap & op_read;
      check2  <= check1;
      small1  <= men_small;
      small2  <= small1;
      expect1 <= data_bit;
      expect2 <= expect1;
    end
  end

  // The fail bits are the held result of the BIST crossing. A symbol reset
  // leaves them as they are, since the fabric side may still be taking them on
  // an acknowledge that the reset has cleared; a start clears them.
  always_ff @(posedge gated_clk) begin
    if ((step == STEP_IDLE) & start) begin
      fail <= 10'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (check2 & (cap_bist_rdata[m] != {32{expect2}})) begin
          fail[m] <= 1'b1;
        end
      end

      for (int m = 0; m < 4; m++) begin
        if (check2 & small2 & (obuf_a_bist_rdata[m] != {32{expect2}})) begin
          fail[2 + m] <= 1'b1;
        end
        if (check2 & small2 & (trace_bist_rdata[m] != {16{expect2}})) begin
          fail[6 + m] <= 1'b1;
        end
        if ((step == STEP_PORTB_WAIT) & result_ready & result[m]) begin
          fail[2 + m] <= 1'b1;
        end
        if (portb_aborted) begin
          fail[2 + m] <= 1'b1;
        end
      end
    end
  end

  // PORT-B PASS
  // The request is synchronized on the ungated decoder clock because it opens the clk_dec root.
  pnt_handshake #(.WIDTH(1)) u_request (
    .clk_src      (gated_clk),
    .clk_src_sync (gated_clk),
    .rst_src_n    (rst_sym_n),
    .send         (request_send),
    .src_cancel   (request_cancel),
    .src_data     (pattern_phase),
    .src_busy     (request_busy),
    .clk_dst      (clk_dec_free),
    .clk_dst_sync (clk_dec_free),
    .rst_dst_n    (rst_dec_n),
    .dst_request  (request_pending),
    .dst_data     (request_phase),
    .dst_ack      (request_ack),
    .dst_busy     (request_wake)
  );

  pnt_mbist_portb u_portb (
    .clk         (clk_dec),
    .rst_n       (rst_dec_n),
    .own_export  (dec_rst_export),
    .scan_en     (scan_en),
    .request     (request_pending),
    .phase       (request_phase),
    .request_ack (request_ack),
    .send        (result_send),
    .result      (result_data),
    .send_busy   (result_busy),
    .busy        (portb_busy),
    .bist_en     (obuf_b_bist_en),
    .bist_men    (obuf_b_bist_men),
    .bist_ren    (obuf_b_bist_ren),
    .bist_addr   (obuf_b_bist_addr),
    .bist_rdata  (obuf_b_bist_rdata)
  );

  // Both synchronizers of the result run on the ungated clocks, because
  // result_busy and result_wake open the roots. A result that arrives
  // outside a run, after a reset of either side, is taken and dropped.
  pnt_handshake #(.WIDTH(4)) u_result (
    .clk_src      (clk_dec),
    .clk_src_sync (clk_dec_free),
    .rst_src_n    (rst_dec_n),
    .send         (result_send),
    .src_cancel   (1'b0),
    .src_data     (result_data),
    .src_busy     (result_busy),
    .clk_dst      (gated_clk),
    .clk_dst_sync (clk_sym_free),
    .rst_dst_n    (rst_sym_n),
    .dst_request  (result_ready),
    .dst_data     (result),
    .dst_ack      (result_ready),
    .dst_busy     (result_wake)
  );

  assign dec_hold = portb_busy;
  assign dec_wake = request_wake | portb_busy | result_busy;

endmodule
