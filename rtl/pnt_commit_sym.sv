// Symbol side of the commit: shadow copy, guarded activation and sample stamps.
module pnt_commit_sym (
  input  logic                 clk,            // ungated clk_sym, synchronizer
  input  logic                 clk_root,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 sym_export,     // own reset export
  input  logic                 fab_export,     // fabric reset export, synchronized

  // handshake with the fabric side
  input  logic                 commit_req,
  input  logic                 restart_req,    // held with the request
  input  pnt_pkg::pnt_config_t cfg_fab,        // held with the request
  output logic                 commit_ack,
  output logic                 cfg_request,

  // active configuration
  input  logic                 in_valid,
  output pnt_pkg::pnt_config_t cfg,
  output logic                 cfg_load,
  output logic                 restart,
  output logic [1:0]           stream_on,
  output logic [1:0]           stream_off,
  output logic [1:0]           stream_en_next, // cfg.stream_en after the next edge
  output logic [3:0]           loop_on,
  output logic                 cfg_loaded,
  output logic [31:0]          samples,
  output logic [31:0]          cfg_stamp,
  output logic                 wake
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  pnt_sync2 u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_req),
    .q     (req_sync)
  );

  // HANDSHAKE
  // The shadow is taken on the first cycle that sees the request. It becomes
  // active only after four more cycles with the fabric reset export clear,
  // because a fabric reset may have hit the held data while it was copied.
  // A copy that is discarded is not acknowledged, and it is taken again
  // while the request stands. After a symbol reset no copy is taken until
  // the own export has ended, so a request that the fabric side completed
  // on an acknowledge from before the reset has fallen by then.
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t state;
  logic [1:0]    wait_count;
  logic          discard;
  logic          copy;
  logic          activate;
  logic          guard_fail;

  assign copy       = (state == COMMIT_IDLE) & req_sync & ~commit_ack & ~sym_export;
  assign guard_fail = fab_export | ~req_sync;
  assign activate   = (state == COMMIT_WAIT) & (wait_count == 2'd3) & ~discard & ~guard_fail;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      state      <= COMMIT_IDLE;
      wait_count <= 2'd0;
      discard    <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      case (state)
        COMMIT_IDLE: begin
          if (copy) begin
            wait_count <= 2'd0;
            discard    <= fab_export;
            state      <= COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (guard_fail) begin
            discard <= 1'b1;
          end
          if (activate) begin
            commit_ack <= 1'b1;
            state      <= COMMIT_ACK;
          end else if (wait_count == 2'd3) begin
            state <= COMMIT_IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            commit_ack <= 1'b0;
            state      <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // SHADOW SET
  logic                 clk_copy;
  pnt_pkg::pnt_config_t shadow;
  logic                 shadow_restart;

  pnt_clock_gate u_gate_copy (
    .clk         (clk_root),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (clk_copy)
  );

  always_ff @(posedge clk_copy or negedge rst_n) begin
    if (!rst_n) begin
      shadow         <= '0;
      shadow_restart <= 1'b0;
    end else begin
      shadow         <= cfg_fab;
      shadow_restart <= restart_req;
    end
  end

  // ACTIVE SET
  logic clk_active;

  pnt_clock_gate u_gate_active (
    .clk         (clk_root),
    .enable      (activate),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else begin
      cfg <= shadow;
    end
  end

  assign stream_en_next = activate ? shadow.stream_en : cfg.stream_en;

  // ACTIVATION PULSES
  // The first load after a symbol reset always restarts, because reset
  // leaves the coefficient accumulators at zero instead of W_INIT. The
  // configuration is requested once the own reset export has ended.
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load    <= 1'b0;
      restart     <= 1'b0;
      stream_on   <= 2'b00;
      stream_off  <= 2'b00;
      loop_on     <= 4'b0000;
      cfg_loaded  <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      cfg_load    <= activate;
      restart     <= activate & (shadow_restart | ~cfg_loaded);
      stream_on   <= {2{activate}} & shadow.stream_en & ~cfg.stream_en;
      stream_off  <= {2{activate}} & cfg.stream_en & ~shadow.stream_en;
      loop_on     <= {4{activate}} & shadow.loop_en & ~cfg.loop_en;
      cfg_request <= ~sym_export & ~cfg_loaded & ~activate;
      if (activate) begin
        cfg_loaded <= 1'b1;
      end
    end
  end

  // SAMPLE COUNT AND STAMP
  // The stamp is taken one edge after activation so that it also counts a
  // sample registered on the activation edge itself.
  logic [31:0] samples_next;

  assign samples_next = samples + {31'd0, in_valid};

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      samples   <= 32'd0;
      cfg_stamp <= 32'd0;
    end else begin
      samples <= samples_next;
      if (cfg_load) begin
        cfg_stamp <= samples_next;
      end
    end
  end

  // WAKE
  assign wake = (req_sync ^ commit_ack) | (state != COMMIT_IDLE);

endmodule
