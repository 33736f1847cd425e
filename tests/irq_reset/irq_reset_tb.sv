`timescale 1ns/1fs
module irq_reset_tb;

  localparam real SYM_PERIOD = 1000.0 / 105.0;

  // The symbol reset pulses and their positions after the rise of report_req, in ns.
  localparam int  PULSES = 4;
  real pulses [PULSES] = '{1.0, 3.0, 6.0, 10.0};
  localparam int  POSITIONS = 121;
  localparam real POSITION_STEP = 0.5;

  // A lost event shows as a bit that is never set, so this is a time-out, not a latency figure.
  localparam real EVENT_LIMIT_NS = 2000.0;
  localparam int  QUIET_CYCLES   = 40;

  // LOCK BOUND
  // The lock copy must read 00 within 12 clk_sym and 10 clk_fab cycles of the rise of rst_sym_n, with ungated
  // clocks. The first report after the reset leaves when the symbol reset export ends, 11 clk_sym cycles after
  // the rise, or, if the fabric side still answers the report that the reset cut short, within 6 clk_fab and
  // 4 clk_sym cycles once that acknowledge has cleared. It reaches lock 4 clk_fab cycles later.
  real lock_bound_ns;

  // CLOCKS
  // The femtosecond step keeps the clocks on their common period over a run. A report that leaves on a clk_sym
  // edge whose count is a multiple of align then sees the same clk_fab phase in every trial, with the next
  // clk_fab edge fab_offset after it (align 21 with clk_fab at 20 ns).
  logic clk_sym = 1'b0;
  logic clk_fab = 1'b0;
  real  fab_period = 20.0;
  real  fab_offset = 1.0;
  int   align = 1;
  int   sym_edge = 0;

  initial begin
    forever begin
      #(SYM_PERIOD / 2.0);
      sym_edge++;
      clk_sym = 1'b1;
      #(SYM_PERIOD / 2.0);
      clk_sym = 1'b0;
    end
  end

  initial begin
    int value;
    if ($value$plusargs("fab_ps=%d", value)) fab_period = value / 1000.0;
    if ($value$plusargs("offset_ps=%d", value)) fab_offset = value / 1000.0;
    void'($value$plusargs("align=%d", align));
    lock_bound_ns = 12.0 * SYM_PERIOD + 10.0 * fab_period;

    #(fab_offset + fab_period - SYM_PERIOD / 2.0);
    forever begin
      clk_fab = 1'b1;
      #(fab_period / 2.0);
      clk_fab = 1'b0;
      #(fab_period / 2.0);
    end
  end

  // RESETS
  logic rst_sym_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic sym_reset_n;
  logic fab_reset_n;

  pnt_reset_sync u_reset_sync_sym (
    .clk       (clk_sym),
    .rst_n_pin (rst_sym_n),
    .scan_mode (1'b0),
    .rst_n     (sym_reset_n)
  );

  pnt_reset_sync u_reset_sync_fab (
    .clk       (clk_fab),
    .rst_n_pin (rst_fab_n),
    .scan_mode (1'b0),
    .rst_n     (fab_reset_n)
  );

  // FABRIC RESET EXPORT
  // Its synchronizer into clk_sym resets to 1 as in the chip, so the unit also sees it set for two clk_sym
  // cycles after every symbol reset.
  logic [2:0] fab_export_count;
  logic       fab_export_fab;
  logic       fab_export_sym;

  always_ff @(posedge clk_fab or negedge fab_reset_n) begin
    if (!fab_reset_n) begin
      fab_export_count <= 3'd0;
      fab_export_fab   <= 1'b1;
    end else if (fab_export_fab) begin
      fab_export_count <= fab_export_count + 3'd1;
      fab_export_fab   <= (fab_export_count != 3'd7);
    end
  end

  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_fab_export (
    .clk   (clk_sym),
    .rst_n (sym_reset_n),
    .d     (fab_export_fab),
    .q     (fab_export_sym)
  );

  // SYMBOL RESET EXPORT
  // Set from the symbol reset and held for 8 clk_sym cycles after its release, as in the chip.
  logic [2:0] sym_export_count;
  logic       sym_export_sym;

  always_ff @(posedge clk_sym or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      sym_export_count <= 3'd0;
      sym_export_sym   <= 1'b1;
    end else if (sym_export_sym) begin
      sym_export_count <= sym_export_count + 3'd1;
      sym_export_sym   <= (sym_export_count != 3'd7);
    end
  end

  // EVENT SOURCES
  // Registers in clk_sym with the symbol reset, like the lock detector and the units that give the events, so
  // the lock falls to 00 with the reset.
  logic       lock_request = 1'b0;
  logic       capture_request = 1'b0;
  logic       drop_request = 1'b0;
  logic [1:0] lock_sym;
  logic       capture_done;
  logic [1:0] drop_pulse;

  always_ff @(posedge clk_sym or negedge sym_reset_n) begin
    if (!sym_reset_n) begin
      lock_sym     <= 2'b00;
      capture_done <= 1'b0;
      drop_pulse   <= 2'b00;
    end else begin
      if (lock_request) begin
        lock_sym <= 2'b11;
      end
      capture_done <= capture_request;
      drop_pulse   <= {1'b0, drop_request};
    end
  end

  // UNIT
  logic       status_write = 1'b0;
  logic [3:0] wdata = 4'd0;
  wire  [3:0] irq_status;
  wire  [3:0] irq_enable;
  wire  [1:0] lock;
  wire        irq;
  wire        sym_wake;
  wire        fab_wake;

  pnt_irq dut (
    .clk_sym        (clk_sym),
    .clk_sym_root   (clk_sym),
    .sym_rst_n      (sym_reset_n),
    .sym_export_sym (sym_export_sym),
    .fab_export_sym (fab_export_sym),
    .capture_done   (capture_done),
    .drop_pulse     (drop_pulse),
    .lock_sym       (lock_sym),
    .sym_wake       (sym_wake),
    .clk_fab        (clk_fab),
    .clk_fab_root   (clk_fab),
    .fab_rst_n      (fab_reset_n),
    .commit_done    (1'b0),
    .bist_done      (1'b0),
    .status_write   (status_write),
    .enable_write   (1'b0),
    .wdata          (wdata),
    .irq_status     (irq_status),
    .irq_enable     (irq_enable),
    .lock           (lock),
    .irq            (irq),
    .fab_wake       (fab_wake)
  );

  // MONITORS
  // The drop report that the reset cuts short may be taken once or lost. A capture done given after the reset
  // must be taken exactly once.
  bit      watch_reset = 1'b0;
  bit      watch_zero = 1'b0;
  bit      after_reset = 1'b0;
  bit      lock_moved_in_reset;
  bit      lock_left_zero;
  bit      lock_mixed;
  bit      first_seen;
  bit      met_busy;
  int      capture_taken;
  int      drop_taken;
  int      capture_sets;
  int      late_taken;
  int      close_taken = 0;
  realtime closest_ns = 1.0e9;
  realtime trial_closest_ns;
  realtime change_ns = -1.0e9;

  always @(lock) begin
    if (lock !== 2'b00 && lock !== 2'b11) lock_mixed = 1'b1;
    if (watch_reset && lock !== 2'b11) lock_moved_in_reset = 1'b1;
    if (watch_zero && lock !== 2'b00) lock_left_zero = 1'b1;
  end

  always @(dut.report_lock or dut.report_events) change_ns = $realtime;

  // A receive that takes report words changed less than one clk_fab cycle before its edge could take a mix of
  // old and new bits in silicon, although the simulation shows whole words, so such receives are counted.
  always @(posedge clk_fab) begin
    if (dut.receive === 1'b1) begin
      if (dut.report_events[0] === 1'b1) capture_taken++;
      if (dut.report_events[1] === 1'b1) drop_taken++;
      if (sym_reset_n === 1'b0 || (after_reset && !first_seen)) late_taken++;
      if ($realtime - change_ns < fab_period) begin
        close_taken++;
        if ($realtime - change_ns < closest_ns) closest_ns = $realtime - change_ns;
        if ($realtime - change_ns < trial_closest_ns) trial_closest_ns = $realtime - change_ns;
      end
    end
  end

  always @(posedge irq_status[0]) capture_sets++;

  // Whether the first report after the reset leaves while the fabric side still holds the old one.
  always @(posedge dut.report_req) begin
    if (after_reset && !first_seen) begin
      first_seen = 1'b1;
      met_busy = (dut.report_req_fab === 1'b1) || (dut.report_ack === 1'b1);
    end
  end

  // STIMULUS TASKS
  task automatic clear_status(input logic [3:0] bits);
    @(negedge clk_fab);
    status_write = 1'b1;
    wdata = bits;
    @(negedge clk_fab);
    status_write = 1'b0;
    wdata = 4'd0;
  endtask

  function automatic bit quiet();
    return dut.report_req === 1'b0 && dut.report_ack_sym === 1'b0 && dut.report_req_fab === 1'b0
           && dut.report_ack === 1'b0 && dut.want === 1'b0;
  endfunction

  task automatic wait_quiet();
    do @(posedge clk_sym); while (!quiet());
    repeat (QUIET_CYCLES) @(posedge clk_fab);
  endtask

  // ONE TRIAL
  // event_cycle 0 gives no event, so that no later report can hide a lock copy left at 11.
  int      trials_run = 0;
  int      trials_failed = 0;
  int      late_trials = 0;
  int      busy_trials = 0;
  realtime worst_zero_ns = 0.0;

  task automatic trial(input real pulse_ns, input real position_ns, input int event_cycle);
    realtime release_ns;
    realtime capture_ns;
    realtime zero_ns;
    logic [1:0] lock_at_bound;
    bit      left;
    bit      reached;
    string   problems;
    string   notes;
    string   event_text;

    // LOCKED AND QUIET
    @(negedge clk_sym);
    lock_request = 1'b1;
    @(negedge clk_sym);
    lock_request = 1'b0;
    wait (lock === 2'b11);
    wait_quiet();
    clear_status(4'hF);
    repeat (2) @(posedge clk_fab);

    lock_moved_in_reset = 1'b0;
    lock_left_zero = 1'b0;
    lock_mixed = 1'b0;
    capture_taken = 0;
    drop_taken = 0;
    capture_sets = 0;
    late_taken = 0;
    first_seen = 1'b0;
    met_busy = 1'b0;
    trial_closest_ns = 1.0e9;
    problems = "";

    // REPORT
    // The drop event is registered two edges before the aligned edge, on which the report leaves.
    do @(posedge clk_sym); while ((sym_edge + 3) % align != 0);
    @(negedge clk_sym);
    drop_request = 1'b1;
    @(negedge clk_sym);
    drop_request = 1'b0;
    @(posedge clk_sym);
    #(0.01);
    left = dut.send;

    // SYMBOL RESET
    #(SYM_PERIOD - 0.01 + position_ns);
    watch_reset = 1'b1;
    rst_sym_n = 1'b0;
    #(pulse_ns);
    rst_sym_n = 1'b1;
    watch_reset = 1'b0;
    release_ns = $realtime;
    after_reset = 1'b1;

    // LOCK AND EVENT AFTER THE RESET
    // The capture done register can pulse first at the first clk_sym edge after sym_reset_n rises.
    capture_ns = 0.0;
    fork
      begin
        fork
          wait (lock === 2'b00);
          #(lock_bound_ns);
        join_any
        disable fork;
        lock_at_bound = lock;
        reached = (lock === 2'b00);
        zero_ns = $realtime - release_ns;
        if (reached) watch_zero = 1'b1;
      end
      if (event_cycle > 0) begin
        wait (sym_reset_n === 1'b1);
        repeat (event_cycle - 1) @(posedge clk_sym);
        @(negedge clk_sym);
        capture_request = 1'b1;
        @(negedge clk_sym);
        capture_request = 1'b0;
        capture_ns = $realtime;
      end
    join

    // The bit is cleared as soon as it is seen, so that a second report of the event sets it again.
    if (event_cycle > 0) begin
      fork
        wait (irq_status[0] === 1'b1);
        #(capture_ns + EVENT_LIMIT_NS - $realtime);
      join_any
      disable fork;
      if (irq_status[0] === 1'b1) clear_status(4'b0001);
    end
    wait_quiet();
    watch_zero = 1'b0;
    after_reset = 1'b0;

    // VERDICT
    if (!left) problems = {problems, ", the report did not leave on the aligned edge"};
    if (lock_moved_in_reset) problems = {problems, ", lock changed during the reset"};
    if (lock_mixed) problems = {problems, ", lock showed a mixed value"};
    if (!reached) problems = {problems, $sformatf(", lock %b at %.1f ns after the reset", lock_at_bound, lock_bound_ns)};
    if (lock_left_zero) problems = {problems, $sformatf(", lock left 00 and reads %b", lock)};
    if (event_cycle > 0 && (capture_sets != 1 || capture_taken != 1)) begin
      problems = {problems, $sformatf(", capture done set IRQ_STATUS[0] %0d times and was taken %0d times",
                                      capture_sets, capture_taken)};
    end
    if (event_cycle == 0 && capture_sets != 0) problems = {problems, ", IRQ_STATUS[0] set without a capture done"};
    if (drop_taken > 1) problems = {problems, $sformatf(", drop report taken %0d times", drop_taken)};

    notes = "";
    if (late_taken > 0) begin
      notes = {notes, ", old report taken during or after the reset"};
      late_trials++;
    end
    if (met_busy) begin
      notes = {notes, ", first report met a busy fabric side"};
      busy_trials++;
    end
    if (trial_closest_ns < fab_period) begin
      notes = {notes, $sformatf(", words taken %.2f ns after they changed", trial_closest_ns)};
    end
    if (reached && zero_ns > worst_zero_ns) worst_zero_ns = zero_ns;
    event_text = "no event";
    if (event_cycle > 0) event_text = $sformatf("event at cycle %0d", event_cycle);

    trials_run++;
    if (problems == "") begin
      $display("pass  fab %.2f ns offset %.2f ns, pulse %4.1f ns at %4.1f ns, %s: lock 00 %.1f ns after the reset%s",
               fab_period, fab_offset, pulse_ns, position_ns, event_text, zero_ns, notes);
    end else begin
      trials_failed++;
      $display("FAIL  fab %.2f ns offset %.2f ns, pulse %4.1f ns at %4.1f ns, %s%s%s",
               fab_period, fab_offset, pulse_ns, position_ns, event_text, problems, notes);
    end
  endtask

  // SEQUENCE
  initial begin
    #(1.0e6 * 20.0);
    $display("FAIL  fab %.2f ns offset %.2f ns: the sequence ran past 20 ms", fab_period, fab_offset);
    $display("end  %0d trials, watchdog", trials_run);
    $finish;
  end

  initial begin
    int number;

    $display("plan  %0d trials", 2 * PULSES * POSITIONS);

    // POWER-UP
    #(100.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    wait (fab_export_sym === 1'b0);

    // SWEEP
    // Every pulse and position runs once without an event and once with a capture done, which moves through the
    // first 32 clk_sym cycles after the reset and so meets both reports in flight.
    number = 0;
    for (int p = 0; p < PULSES; p++) begin
      for (int step = 0; step < POSITIONS; step++) begin
        trial(pulses[p], step * POSITION_STEP, 0);
        trial(pulses[p], step * POSITION_STEP, 1 + number % 32);
        number++;
      end
    end

    $display("info  fab %.2f ns offset %.2f ns: worst lock 00 %.1f ns after the reset against a bound of %.1f ns",
             fab_period, fab_offset, worst_zero_ns, lock_bound_ns);
    $display("info  fab %.2f ns offset %.2f ns: old report taken during or after the reset in %0d trials, first report met a busy fabric side in %0d",
             fab_period, fab_offset, late_trials, busy_trials);
    $display("info  fab %.2f ns offset %.2f ns: %0d receives took words changed less than one clk_fab cycle before, closest %.2f ns",
             fab_period, fab_offset, close_taken, close_taken > 0 ? closest_ns : 0.0);
    $display("end  %0d trials", trials_run);
    $finish;
  end

endmodule
