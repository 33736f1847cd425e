// Output buffer writer of one stream: fills a bank, hands it over, counts drops.
module pnt_obuf_writer (
  input  logic            clk,                  // clk_sym root
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            word_valid,
  input  logic [31:0]     word,
  input  logic            stream_off,
  input  logic            hold,
  input  logic            dec_rst_export_sync,
  input  logic [1:0]      taken,                // from the reader, clk_dec
  input  logic            restart_ack,          // from the reader, clk_dec
  output logic [1:0]      full,                 // to the reader, with last
  output logic [1:0][7:0] last,                 // address of the last word of a handed-over bank
  output logic            restart_req,          // to the reader
  output logic [1:0]      bank_write,
  output logic [7:0]      write_addr,
  output logic [31:0]     write_data,
  output logic [31:0]     drop_count,
  output logic            drop_pulse,
  output logic            busy,
  output logic            held
);

  typedef enum logic [1:0] {
    MODE_CLEAR,
    MODE_REQUEST,
    MODE_HELD,
    MODE_RUN
  } mode_t;

  mode_t      mode;
  logic       gated_clk;
  logic [1:0] taken_seen;
  logic       ack_seen;
  logic       bank;                             // bank being filled, or the next one while none is owned
  logic       have_bank;
  logic [7:0] fill;
  logic [3:0] idle_count;
  logic       off_pending;
  logic       drop_flag;
  logic       run;
  logic [1:0] free;
  logic       other_free;
  logic       write;
  logic       drop;
  logic       handover_full;
  logic       handover_idle;
  logic       handover;

  // SYNCHRONIZERS
  // Reset to 1 so that a writer leaving reset treats both banks as taken until it has seen the reader.
  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_taken0 (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .d     (taken[0]),
    .q     (taken_seen[0])
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_taken1 (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .d     (taken[1]),
    .q     (taken_seen[1])
  );

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .d     (restart_ack),
    .q     (ack_seen)
  );

  // CLOCK GATE
  pnt_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_valid | stream_off | busy | (hold ^ held) | dec_rst_export_sync),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WRITE AND DROP
  // Words of samples still in the pipeline when BIST holds the writer are
  // lost with the partial bank, so they are neither counted nor flagged.
  assign run        = (mode == MODE_RUN);
  assign free       = ~full & ~taken_seen;
  assign other_free = bank ? free[0] : free[1];
  assign write      = word_valid & run & have_bank;
  assign drop       = word_valid & ~write & ~hold;

  assign bank_write = {write & bank, write & ~bank};
  assign write_addr = fill;
  assign write_data = {word[31:30], drop_flag, word[28:0]};
  assign drop_pulse = drop;

  // HAND-OVER
  assign handover_full = write & (fill == 8'd255);
  assign handover_idle = run & have_bank & ~word_valid & (fill != 8'd0) & other_free & ((idle_count == 4'd15) | off_pending);
  assign handover      = handover_full | handover_idle;

  // BANK STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_CLEAR;
      restart_req <= 1'b0;
      full        <= 2'b00;
      bank        <= 1'b0;
      have_bank   <= 1'b0;
      fill        <= 8'd0;
      idle_count  <= 4'd0;
      off_pending <= 1'b0;
    end else begin
      case (mode)
        MODE_CLEAR: begin
          if (~ack_seen & ~dec_rst_export_sync) begin
            mode        <= MODE_REQUEST;
            restart_req <= 1'b1;
          end
        end

        MODE_REQUEST: begin
          if (dec_rst_export_sync) begin
            mode        <= MODE_CLEAR;
            restart_req <= 1'b0;
          end else if (ack_seen & hold) begin
            mode        <= MODE_HELD;
            restart_req <= 1'b0;
          end else if (ack_seen) begin
            mode        <= MODE_RUN;
            restart_req <= 1'b0;
            bank        <= 1'b0;
            have_bank   <= 1'b1;
            fill        <= 8'd0;
          end
        end

        MODE_HELD: begin
          if (~hold) begin
            mode <= MODE_CLEAR;
          end
        end

        default: begin
          if (hold | dec_rst_export_sync) begin
            mode        <= MODE_CLEAR;
            full        <= 2'b00;
            have_bank   <= 1'b0;
            fill        <= 8'd0;
            off_pending <= 1'b0;
          end else begin
            if (handover) begin
              full[bank] <= 1'b1;
              bank       <= ~bank;
              have_bank  <= ~handover_full | other_free;
              fill       <= 8'd0;
            end else if (write) begin
              fill <= fill + 8'd1;
            end else if (~have_bank & (bank ? free[1] : free[0])) begin
              have_bank <= 1'b1;
            end

            for (int b = 0; b < 2; b++) begin
              if (full[b] & taken_seen[b]) begin
                full[b] <= 1'b0;
              end
            end

            if (word_valid) begin
              idle_count <= 4'd0;
            end else if (idle_count != 4'd15) begin
              idle_count <= idle_count + 4'd1;
            end

            if (stream_off) begin
              off_pending <= 1'b1;
            end else if (handover_idle | ~have_bank | (fill == 8'd0)) begin
              off_pending <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // The last address is not reset: it must stay stable through a symbol reset
  // while the reader may still be taking the bank it describes.
  always_ff @(posedge gated_clk) begin
    if (handover) begin
      last[bank] <= handover_full ? 8'd255 : fill - 8'd1;
    end
  end

  // DROP COUNT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      drop_flag  <= 1'b0;
    end else begin
      if (drop & (drop_count != 32'hFFFF_FFFF)) begin
        drop_count <= drop_count + 32'd1;
      end

      if (drop) begin
        drop_flag <= 1'b1;
      end else if (write) begin
        drop_flag <= 1'b0;
      end
    end
  end

  // STATUS
  assign held = (mode == MODE_HELD);
  assign busy = (mode == MODE_CLEAR) | (mode == MODE_REQUEST) | (|full)
              | (run & (~have_bank | (fill != 8'd0) | off_pending));

endmodule
