// Root clock gates, wake logic, reset synchronizers, reset exports and the BIST crossing.
module pnt_clock_control #(
  parameter int SYM_WAKE_WIDTH = 1,
  parameter int DEC_WAKE_WIDTH = 1,
  parameter int FAB_WAKE_WIDTH = 1
) (
  input  logic clk_sym,
  input  logic clk_dec,
  input  logic clk_fab,
  input  logic rst_sym_n,
  input  logic rst_dec_n,
  input  logic rst_fab_n,
  input  logic scan_en,
  input  logic scan_mode,

  // root clocks and synchronized resets
  output logic clk_sym_root,
  output logic clk_dec_root,
  output logic clk_fab_root,
  output logic sym_reset_n,
  output logic dec_reset_n,
  output logic fab_reset_n,

  // reset exports, each seen in every domain
  output logic sym_export_sym,
  output logic dec_export_dec,
  output logic sym_export_fab,
  output logic dec_export_sym,
  output logic dec_export_fab,
  output logic fab_export_sym,
  output logic fab_export_fab,

  // wake causes
  input  logic                      sym_in_valid,    // input register valid, ungated
  input  logic                      sym_cfg_loaded,
  input  logic [SYM_WAKE_WIDTH-1:0] sym_wake,
  input  logic [DEC_WAKE_WIDTH-1:0] dec_wake,
  input  logic                      fab_transfer,    // registered bus transfer, ungated
  input  logic [FAB_WAKE_WIDTH-1:0] fab_wake,

  // BIST start and result
  input  logic       bist_start_pin,
  input  logic       bist_start_write,  // CTRL.BIST_START, clk_fab_root
  output logic       mbist_start,       // clk_sym_root pulse
  input  logic       mbist_done,
  input  logic [9:0] mbist_fail,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       bist_fail,
  output logic [9:0] bist_result,
  output logic       bist_done_event
);

  // RESET SYNCHRONIZERS
  pnt_reset_sync u_reset_sync_sym (
    .clk       (clk_sym),
    .rst_n_pin (rst_sym_n),
    .scan_mode (scan_mode),
    .rst_n     (sym_reset_n)
  );

  pnt_reset_sync u_reset_sync_dec (
    .clk       (clk_dec),
    .rst_n_pin (rst_dec_n),
    .scan_mode (scan_mode),
    .rst_n     (dec_reset_n)
  );

  pnt_reset_sync u_reset_sync_fab (
    .clk       (clk_fab),
    .rst_n_pin (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_reset_n)
  );

  // RESET EXPORTS
  logic sym_export_dec;
  logic fab_export_dec;

  // Each export stays set for 8 cycles of its own clock after release, so
  // that a 1 ns reset pulse is still seen by the slowest other clock.
  logic [2:0] sym_export_count;
  logic [2:0] dec_export_count;
  logic [2:0] fab_export_count;

  always_ff @(posedge clk_sym or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      sym_export_count <= 3'd0;
      sym_export_sym   <= 1'b1;
    end else if (sym_export_sym) begin
      sym_export_count <= sym_export_count + 3'd1;
      sym_export_sym   <= (sym_export_count != 3'd7);
    end
  end

  always_ff @(posedge clk_dec or negedge dec_reset_n) begin
    if (!dec_reset_n) begin
      dec_export_count <= 3'd0;
      dec_export_dec   <= 1'b1;
    end else if (dec_export_dec) begin
      dec_export_count <= dec_export_count + 3'd1;
      dec_export_dec   <= (dec_export_count != 3'd7);
    end
  end

  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_export_count <= 3'd0;
      fab_export_fab   <= 1'b1;
    end else if (fab_export_fab) begin
      fab_export_count <= fab_export_count + 3'd1;
      fab_export_fab   <= (fab_export_count != 3'd7);
    end
  end

  // EXPORT SYNCHRONIZERS
  // They come out of reset showing the other domain in reset, so nothing is
  // sent across before the other side has been seen running.
  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_dec_export_sym (
    .clk   (clk_sym),
    .rst_n (sym_reset_n),
    .d     (dec_export_dec),
    .q     (dec_export_sym)
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_fab_export_sym (
    .clk   (clk_sym),
    .rst_n (sym_reset_n),
    .d     (fab_export_fab),
    .q     (fab_export_sym)
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_sym_export_dec (
    .clk   (clk_dec),
    .rst_n (dec_reset_n),
    .d     (sym_export_sym),
    .q     (sym_export_dec)
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_fab_export_dec (
    .clk   (clk_dec),
    .rst_n (dec_reset_n),
    .d     (fab_export_fab),
    .q     (fab_export_dec)
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_sym_export_fab (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (sym_export_sym),
    .q     (sym_export_fab)
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_dec_export_fab (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (dec_export_dec),
    .q     (dec_export_fab)
  );

  // BIST START PIN
  logic bist_pin_q;
  logic bist_pin_prev;
  logic bist_pin_rise;

  // Both come out of reset high, so a pin already high at reset release
  // starts nothing.
  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      bist_pin_q    <= 1'b1;
      bist_pin_prev <= 1'b1;
    end else begin
      bist_pin_q    <= bist_start_pin;
      bist_pin_prev <= bist_pin_q;
    end
  end

  assign bist_pin_rise = bist_pin_q & ~bist_pin_prev;

  // BIST CROSSING
  // The request is held for the whole run and answered with the fail bits.
  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_ACK
  } bist_state_t;

  bist_state_t bist_state;
  logic        bist_req_q;
  logic        bist_req_sym;
  logic        bist_ack_sym;
  logic        bist_ack_fab;
  logic        bist_armed;
  logic        bist_aborted;
  logic        bist_fail_any;

  pnt_sync2 u_sync_bist_ack (
    .clk   (clk_fab),
    .rst_n (fab_reset_n),
    .d     (bist_ack_sym),
    .q     (bist_ack_fab)
  );

  assign bist_fail_any = |mbist_fail;

  // BIST FABRIC SIDE
  always_ff @(posedge clk_fab_root or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      bist_busy       <= 1'b0;
      bist_req_q      <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_result     <= 10'd0;
      bist_done_event <= 1'b0;
    end else begin
      bist_done_event <= 1'b0;
      if (bist_req_q && bist_ack_fab) begin
        bist_req_q      <= 1'b0;
        bist_busy       <= 1'b0;
        bist_done       <= 1'b1;
        bist_fail       <= bist_fail_any;
        bist_result     <= mbist_fail;
        bist_done_event <= 1'b1;
      end else if (bist_req_q && sym_export_fab) begin
        bist_req_q <= 1'b0;
        bist_busy  <= 1'b0;
      end else if (bist_busy && !bist_req_q && !bist_ack_fab && !sym_export_fab) begin
        bist_req_q <= 1'b1;
      end else if (!bist_busy && (bist_start_write || bist_pin_rise)) begin
        bist_busy   <= 1'b1;
        bist_done   <= 1'b0;
        bist_fail   <= 1'b0;
        bist_result <= 10'd0;
      end
    end
  end

  // BIST SYMBOL SIDE
  // A request still standing from before a symbol reset is not started. The
  // side arms only after seeing the request low once its own export is over.
  pnt_sync2 u_sync_bist_req (
    .clk   (clk_sym),
    .rst_n (sym_reset_n),
    .d     (bist_req_q),
    .q     (bist_req_sym)
  );

  always_ff @(posedge clk_sym_root or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      bist_state   <= BIST_IDLE;
      bist_ack_sym <= 1'b0;
      bist_armed   <= 1'b0;
      bist_aborted <= 1'b0;
      mbist_start  <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      if (!sym_export_sym && !bist_req_sym) begin
        bist_armed <= 1'b1;
      end

      case (bist_state)
        BIST_IDLE: begin
          if (bist_armed && bist_req_sym) begin
            mbist_start  <= 1'b1;
            bist_aborted <= 1'b0;
            bist_state   <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (!bist_req_sym) begin
            bist_aborted <= 1'b1;
          end
          if (!mbist_start && mbist_done) begin
            if (bist_aborted || !bist_req_sym) begin
              bist_state <= BIST_IDLE;
            end else begin
              bist_ack_sym <= 1'b1;
              bist_state   <= BIST_ACK;
            end
          end
        end
        default: begin
          if (!bist_req_sym) begin
            bist_ack_sym <= 1'b0;
            bist_state   <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // SYMBOL ROOT
  logic [5:0] sym_drain;
  logic       sym_wake_q;
  logic       sym_wake_any;
  logic       sym_enable;

  always_ff @(posedge clk_sym or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      sym_drain <= 6'd0;
    end else if (sym_in_valid) begin
      sym_drain <= 6'd32;
    end else if (sym_drain != 6'd0) begin
      sym_drain <= sym_drain - 6'd1;
    end
  end

  assign sym_wake_any = (sym_drain != 6'd0)
                      | (|sym_wake)
                      | (bist_req_sym ^ bist_ack_sym)
                      | (bist_state == BIST_RUN)
                      | dec_export_sym
                      | fab_export_sym
                      | sym_export_sym
                      | ~sym_cfg_loaded;

  always_ff @(posedge clk_sym or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      sym_wake_q <= 1'b1;
    end else begin
      sym_wake_q <= sym_wake_any;
    end
  end

  assign sym_enable = sym_in_valid | sym_wake_q;

  pnt_clock_gate u_root_gate_sym (
    .clk         (clk_sym),
    .enable      (sym_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sym_root)
  );

  // DECODER ROOT
  logic dec_wake_q;
  logic dec_wake_any;

  assign dec_wake_any = (|dec_wake)
                      | sym_export_dec
                      | fab_export_dec
                      | dec_export_dec;

  always_ff @(posedge clk_dec or negedge dec_reset_n) begin
    if (!dec_reset_n) begin
      dec_wake_q <= 1'b1;
    end else begin
      dec_wake_q <= dec_wake_any;
    end
  end

  pnt_clock_gate u_root_gate_dec (
    .clk         (clk_dec),
    .enable      (dec_wake_q),
    .test_enable (scan_en),
    .gated_clk   (clk_dec_root)
  );

  // FABRIC ROOT
  logic fab_wake_q;
  logic fab_wake_any;
  logic fab_enable;

  assign fab_wake_any = (|fab_wake)
                      | bist_ack_fab
                      | (bist_busy & ~bist_req_q)
                      | sym_export_fab
                      | dec_export_fab
                      | fab_export_fab;

  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_wake_q <= 1'b1;
    end else begin
      fab_wake_q <= fab_wake_any;
    end
  end

  assign fab_enable = fab_transfer | bist_pin_rise | fab_wake_q;

  pnt_clock_gate u_root_gate_fab (
    .clk         (clk_fab),
    .enable      (fab_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fab_root)
  );

endmodule
