// Output buffer reader of one stream: takes banks in order and presents their words.
module pnt_obuf_reader (
  input  logic             clk,                 // clk_dec root
  input  logic             clk_free,            // clk_dec before the root gate
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       full,                // from the writer, clk_sym
  input  logic [1:0][7:0]  last,                // held by the writer while full
  input  logic             restart_req,         // from the writer, clk_sym
  input  logic             hold,
  output logic [1:0]       taken,               // to the writer
  output logic             restart_ack,         // to the writer
  output logic [1:0]       bank_read,
  output logic [7:0]       read_addr,
  input  logic [1:0][31:0] bank_rdata,
  input  logic             ready,               // straight from the pin
  output logic             valid,
  output logic [31:0]      data,
  output logic             busy
);

  typedef enum logic [1:0] {
    MODE_WAIT,
    MODE_ACK,
    MODE_RUN
  } mode_t;

  localparam int DEPTH = 4;

  mode_t           mode;
  logic            gated_clk;
  logic [1:0]      full_seen;
  logic            request_seen;
  logic [1:0][7:0] bank_last;
  logic [1:0]      issued;
  logic [1:0]      done;
  logic            take_bank;
  logic            read_bank;
  logic            accept_bank;
  logic [7:0]      accept_count;
  logic            take;
  logic            issue;
  logic            stage1;                      // read at the macro
  logic            stage1_bank;
  logic            stage2;                      // data in the wrapper register
  logic            stage2_bank;
  logic [31:0]     fifo [DEPTH];
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      fifo_count;
  logic [2:0]      in_flight;
  logic            load;
  logic            pop;
  logic            transfer_seen;

  // SYNCHRONIZERS
  // These run on the ungated clock because they open the clk_dec root.
  pnt_sync2 u_sync_full0 (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (full[0]),
    .q     (full_seen[0])
  );

  pnt_sync2 u_sync_full1 (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (full[1]),
    .q     (full_seen[1])
  );

  pnt_sync2 u_sync_request (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (restart_req),
    .q     (request_seen)
  );

  // CLOCK GATE
  assign busy = (|full_seen) | request_seen | (|taken) | restart_ack;

  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // TAKE AND RESTART
  assign take = (mode == MODE_RUN) & ~hold & (take_bank ? (full_seen[1] & ~taken[1]) : (full_seen[0] & ~taken[0]));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_WAIT;
      restart_ack <= 1'b0;
      take_bank   <= 1'b0;
    end else begin
      case (mode)
        MODE_WAIT: begin
          if (request_seen & ~hold & (taken == 2'b00)) begin
            mode        <= MODE_ACK;
            restart_ack <= 1'b1;
            take_bank   <= 1'b0;
          end
        end

        MODE_ACK: begin
          if (~request_seen) begin
            mode        <= MODE_RUN;
            restart_ack <= 1'b0;
          end
        end

        default: begin
          if (request_seen) begin
            mode <= MODE_WAIT;
          end else if (take) begin
            take_bank <= ~take_bank;
          end
        end
      endcase
    end
  end

  // The bank length crosses as held data: it was written before full rose.
  always_ff @(posedge gated_clk) begin
    if (take) begin
      bank_last[take_bank] <= last[take_bank];
    end
  end

  // READ AHEAD
  assign in_flight = {2'b00, stage1} + {2'b00, stage2};
  assign issue     = (read_bank ? (taken[1] & ~issued[1]) : (taken[0] & ~issued[0])) & ((in_flight + fifo_count) < 3'(DEPTH));
  assign bank_read = {issue & read_bank, issue & ~read_bank};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank   <= 1'b0;
      read_addr   <= 8'd0;
      issued      <= 2'b00;
      stage1      <= 1'b0;
      stage1_bank <= 1'b0;
      stage2      <= 1'b0;
      stage2_bank <= 1'b0;
    end else begin
      if (mode == MODE_ACK) begin
        read_bank <= 1'b0;
        read_addr <= 8'd0;
      end else if (issue & (read_addr == bank_last[read_bank])) begin
        issued[read_bank] <= 1'b1;
        read_bank         <= ~read_bank;
        read_addr         <= 8'd0;
      end else if (issue) begin
        read_addr <= read_addr + 8'd1;
      end

      if (take) begin
        issued[take_bank] <= 1'b0;
      end

      stage1      <= issue;
      stage1_bank <= read_bank;
      stage2      <= stage1;
      stage2_bank <= stage1_bank;
    end
  end

  // SKID BUFFER
  assign load = ~valid | ready;
  assign pop  = load & (fifo_count != 3'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (stage2) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end

      fifo_count <= fifo_count + {2'b00, stage2} - {2'b00, pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage2) begin
      fifo[write_pointer] <= bank_rdata[stage2_bank];
    end
  end

  // PORT REGISTERS
  // On the always-on branch beside the pins; ready acts as their enable.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data  <= 32'd0;
    end else if (load) begin
      valid <= (fifo_count != 3'd0);
      if (pop) begin
        data <= fifo[read_pointer];
      end
    end
  end

  // ACCEPT AND RETURN
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_seen <= 1'b0;
      accept_bank   <= 1'b0;
      accept_count  <= 8'd0;
      done          <= 2'b00;
      taken         <= 2'b00;
    end else begin
      transfer_seen <= valid & ready;

      if (mode == MODE_ACK) begin
        accept_bank  <= 1'b0;
        accept_count <= 8'd0;
      end else if (transfer_seen & (accept_count == bank_last[accept_bank])) begin
        done[accept_bank] <= 1'b1;
        accept_bank       <= ~accept_bank;
        accept_count      <= 8'd0;
      end else if (transfer_seen) begin
        accept_count <= accept_count + 8'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (done[b] & ~full_seen[b]) begin
          done[b]  <= 1'b0;
          taken[b] <= 1'b0;
        end
      end

      if (take) begin
        taken[take_bank] <= 1'b1;
      end
    end
  end

endmodule
