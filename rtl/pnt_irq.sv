// Interrupt registers and the symbol-domain event and lock report.
module pnt_irq (
  input  logic       clk_sym,          // ungated, synchronizer
  input  logic       clk_sym_root,
  input  logic       sym_rst_n,
  input  logic       sym_export_sym,   // own reset export
  input  logic       fab_export_sym,   // fabric reset export in clk_sym
  input  logic       capture_done,
  input  logic [1:0] drop_pulse,
  input  logic [1:0] lock_sym,
  output logic       sym_wake,

  input  logic       clk_fab,          // ungated, synchronizer
  input  logic       clk_fab_root,
  input  logic       fab_rst_n,
  input  logic       commit_done,
  input  logic       bist_done,
  input  logic       status_write,     // IRQ_STATUS, write 1 to clear
  input  logic       enable_write,
  input  logic [3:0] wdata,
  output logic [3:0] irq_status,
  output logic [3:0] irq_enable,
  output logic [1:0] lock,
  output logic       irq,
  output logic       fab_wake
);

  // SYMBOL SIDE
  // Events collect in pending bits while a report is in flight. The lock
  // levels are sent again after a fabric reset, which cleared their copy.
  // The report words are held data of the crossing: a symbol reset leaves
  // them as they are, since the fabric side may still be taking them on a
  // request that the reset has cleared, and only a new report changes them.
  // After a symbol reset nothing is sent until the own export has ended. By
  // then the fabric side has answered a request cut short by the reset and
  // its acknowledge has been seen, so the first report cannot merge with it.
  logic [1:0] pending;
  logic [1:0] events;
  logic [1:0] report_events;
  logic [1:0] report_lock;
  logic       report_req;
  logic       report_ack_sym;
  logic       report_ack;
  logic       report_valid;
  logic       want;
  logic       send;

  pnt_sync2 u_sync_ack (
    .clk   (clk_sym),
    .rst_n (sym_rst_n),
    .d     (report_ack),
    .q     (report_ack_sym)
  );

  assign events = {|drop_pulse, capture_done};
  assign want   = (|pending) | ~report_valid | (lock_sym != report_lock);
  assign send   = want & ~report_req & ~report_ack_sym & ~sym_export_sym & ~fab_export_sym;

  always_ff @(posedge clk_sym_root or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      pending      <= 2'b00;
      report_req   <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      if (send) begin
        report_req   <= 1'b1;
        report_valid <= 1'b1;
        pending      <= events;
      end else begin
        pending <= pending | events;
        if (report_req && report_ack_sym) begin
          report_req <= 1'b0;
        end
        if (fab_export_sym) begin
          report_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_sym_root) begin
    if (send) begin
      report_events <= pending;
      report_lock   <= lock_sym;
    end
  end

  assign sym_wake = want | (report_req ^ report_ack_sym);

  // FABRIC SIDE
  logic       report_req_fab;
  logic       receive;
  logic [3:0] new_events;

  pnt_sync2 u_sync_req (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (report_req),
    .q     (report_req_fab)
  );

  assign receive    = report_req_fab & ~report_ack;
  assign new_events = {receive & report_events[1], bist_done, commit_done, receive & report_events[0]};

  always_ff @(posedge clk_fab_root or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      report_ack <= 1'b0;
      lock       <= 2'b00;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
    end else begin
      if (receive) begin
        report_ack <= 1'b1;
        lock       <= report_lock;
      end else if (!report_req_fab) begin
        report_ack <= 1'b0;
      end

      if (status_write) begin
        irq_status <= (irq_status & ~wdata) | new_events;
      end else begin
        irq_status <= irq_status | new_events;
      end

      if (enable_write) begin
        irq_enable <= wdata;
      end
    end
  end

  assign irq      = |(irq_status & irq_enable);
  assign fab_wake = report_req_fab ^ report_ack;

endmodule
