// Symbol side of the bridge: local status words and the capture and trace targets.
module pnt_bridge_sym (
  input  logic                   clk,            // ungated clk_sym, synchronizer
  input  logic                   clk_root,
  input  logic                   rst_n,
  input  logic                   sym_export,     // own reset export
  input  logic                   hold,           // BIST holds the targets

  // crossing
  input  logic                   req,
  input  logic [15:0]            req_addr,       // held with the request
  input  logic                   req_write,
  input  logic [31:0]            req_wdata,
  output logic                   ack,
  output logic                   ack_error,
  output logic [31:0]            ack_rdata,

  // local words
  input  logic [31:0]            cfg_stamp,
  input  logic [31:0]            samples,
  input  logic [1:0][31:0]       drop_count,
  input  logic [1:0][1:0][15:0]  w_re,
  input  logic [1:0][1:0][15:0]  w_im,
  input  logic [3:0][23:0]       phase,

  // capture target
  output logic                   cap_req,
  output logic [15:0]            cap_addr,
  output logic                   cap_write,
  output logic [31:0]            cap_wdata,
  input  logic                   cap_ack,
  input  logic [31:0]            cap_rdata,
  input  logic                   cap_err,

  // trace target
  output logic                   trace_req,
  output logic [15:0]            trace_addr,
  output logic                   trace_write,
  output logic [31:0]            trace_wdata,
  input  logic                   trace_ack,
  input  logic [31:0]            trace_rdata,
  input  logic                   trace_err,

  output logic                   wake
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  pnt_sync2 u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // DECODE
  logic        local_hit;
  logic        cap_hit;
  logic        trace_hit;
  logic        local_read_only;
  logic [31:0] local_word;

  assign cap_hit   = (req_addr == 16'h0100)
                   | (((req_addr[15:12] == 4'h4) | (req_addr[15:12] == 4'h5)) & ~req_write);
  assign trace_hit = (req_addr == 16'h0104)
                   | ((req_addr[15:12] == 4'h6) & ~req_write);

  assign local_read_only = (req_addr[15:8] == 8'h01)
                         & ((req_addr[7:3] == 5'b00001)
                         | (req_addr[7:3] == 5'b00010)
                         | (req_addr[7:4] == 4'h2)
                         | (req_addr[7:4] == 4'h3));
  assign local_hit = local_read_only & ~req_write;

  always_comb begin
    local_word = 32'd0;
    case (req_addr[7:2])
      6'h02: local_word = cfg_stamp;
      6'h03: local_word = samples;
      6'h04: local_word = drop_count[0];
      6'h05: local_word = drop_count[1];
      6'h08: local_word = {w_im[0][0], w_re[0][0]};
      6'h09: local_word = {w_im[0][1], w_re[0][1]};
      6'h0A: local_word = {w_im[1][0], w_re[1][0]};
      6'h0B: local_word = {w_im[1][1], w_re[1][1]};
      6'h0C: local_word = {8'd0, phase[0]};
      6'h0D: local_word = {8'd0, phase[1]};
      6'h0E: local_word = {8'd0, phase[2]};
      6'h0F: local_word = {8'd0, phase[3]};
      default: local_word = 32'd0;
    endcase
  end

  // HANDSHAKE
  // A request still standing from before a symbol reset is never served.
  // The side arms only after it has seen the request low with its own
  // export over, and the fabric withdraws such a request on the export.
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_TARGET,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic          armed;
  logic          start;
  logic          to_trace;
  logic          target_ack;

  assign start      = (state == BRIDGE_IDLE) & armed & req_sync & ~ack;
  assign target_ack = to_trace ? trace_ack : cap_ack;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      state     <= BRIDGE_IDLE;
      armed     <= 1'b0;
      ack       <= 1'b0;
      to_trace  <= 1'b0;
      cap_req   <= 1'b0;
      trace_req <= 1'b0;
    end else begin
      cap_req   <= 1'b0;
      trace_req <= 1'b0;
      if (!sym_export && !req_sync) begin
        armed <= 1'b1;
      end

      case (state)
        BRIDGE_IDLE: begin
          if (start) begin
            if ((cap_hit || trace_hit) && !hold) begin
              cap_req   <= cap_hit;
              trace_req <= trace_hit;
              to_trace  <= trace_hit;
              state     <= BRIDGE_TARGET;
            end else begin
              ack       <= 1'b1;
              state     <= BRIDGE_ACK;
            end
          end
        end
        BRIDGE_TARGET: begin
          if (target_ack) begin
            ack       <= 1'b1;
            state     <= BRIDGE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // HELD ANSWER
  // The answer words are held data of the crossing: a symbol reset leaves
  // them as they are, since the fabric side may still be taking them on an
  // acknowledge that the reset has cleared, and only a new answer changes them.
  always_ff @(posedge clk_root) begin
    if ((state == BRIDGE_IDLE) && start && !((cap_hit || trace_hit) && !hold)) begin
      ack_error <= ~local_hit | hold;
      ack_rdata <= local_word;
    end else if ((state == BRIDGE_TARGET) && target_ack) begin
      ack_error <= to_trace ? trace_err : cap_err;
      ack_rdata <= to_trace ? trace_rdata : cap_rdata;
    end
  end

  // TARGET PORTS
  assign cap_addr    = req_addr;
  assign cap_write   = req_write;
  assign cap_wdata   = req_wdata;
  assign trace_addr  = req_addr;
  assign trace_write = req_write;
  assign trace_wdata = req_wdata;

  // WAKE
  assign wake = (req_sync ^ ack) | (state != BRIDGE_IDLE);

endmodule
