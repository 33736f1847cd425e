`timescale 1ns/1ps
module bist_reset_tb;

  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0014;
  localparam logic [15:0] ADDR_STREAM      = 16'h0020;
  localparam logic [15:0] ADDR_LMS         = 16'h0028;
  localparam logic [15:0] ADDR_WINIT       = 16'h0060;

  localparam logic [31:0] STREAM_BOTH      = 32'h0000_01F3;  // both streams, four loops, LMS, 4-QAM
  localparam logic [9:0]  BUFFER_FAILS     = 10'h03C;        // u_obuf_s0_b0 to u_obuf_s1_b1

  localparam real SYM_HALF = 9.5238 / 2.0;
  localparam real DEC_HALF = 4.0;
  localparam real FAB_HALF = 10.0;

  localparam real DECODER_RESET_NS = 100.0;
  localparam real PULSE_NS         = 1.0;
  localparam real DONE_LIMIT_NS    = 1000.0;
  localparam real BIST_LIMIT_NS    = 150000.0;
  localparam real SETTLE_NS        = 3000.0;

  // Offsets of the symbol reset pulse before the rise of bist_done, in ns. Negative offsets come after the rise,
  // and NO_PULSE repeats the reference.
  localparam int  TRIALS = 29;
  localparam real NO_PULSE = 1.0e9;
  real offsets [TRIALS] = '{
    200.0, 150.0, 120.0, 100.0, 95.0, 90.0, 85.0, 80.0, 75.0, 70.0, 65.0, 60.0, 55.0, 50.0, 45.0,
    40.0, 35.0, 30.0, 25.0, 20.0, 15.0, 10.0, 5.0, 0.0, -5.0, -10.0, -20.0, -40.0, NO_PULSE
  };

  // Candidate start-to-reset delays in clk_sym cycles. The first port-B wait lasts about 230 clk_sym cycles,
  // so steps of 200 cannot jump over it.
  localparam int PLACEMENTS = 7;
  localparam int PLACEMENT_SHIFT = 25;
  int placement_steps [PLACEMENTS] = '{0, -200, 200, -400, 400, -600, 600};

  // CLOCKS
  // The clocks stop in each block reset and start again with the same phases, so that every trial sees the
  // same cycles up to its pulse and the reference rise of bist_done holds for all of them. Each phase set
  // moves the starts of clk_dec and clk_fab and the decoder reset within the port-B wait.
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;
  bit   clocks_on = 1'b1;
  int   phase;
  real  dec_start;
  real  fab_start;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    dec_start = 1.3 + 3.0 * phase;
    fab_start = 6.7 + 5.0 * phase;
  end

  always begin
    wait (clocks_on);
    #3.1;
    while (clocks_on) begin
      #(SYM_HALF) clk_sym = 1'b1;
      #(SYM_HALF) clk_sym = 1'b0;
    end
  end

  always begin
    wait (clocks_on);
    #(dec_start);
    while (clocks_on) begin
      #(DEC_HALF) clk_dec = 1'b1;
      #(DEC_HALF) clk_dec = 1'b0;
    end
  end

  always begin
    wait (clocks_on);
    #(fab_start);
    while (clocks_on) begin
      #(FAB_HALF) clk_fab = 1'b1;
      #(FAB_HALF) clk_fab = 1'b0;
    end
  end

  // PORTS
  logic        rst_sym_n = 1'b1;
  logic        rst_dec_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_mode = 1'b1;

  wire  [31:0] dec0_data;
  wire  [31:0] dec1_data;
  wire         dec0_valid;
  wire         dec1_valid;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  bharani dut (
    .clk_sym       (clk_sym),
    .rst_sym_n     (rst_sym_n),
    .ant_valid     (1'b0),
    .ant_pilot     (1'b0),
    .ant0_i        (10'd0),
    .ant0_q        (10'd0),
    .ant1_i        (10'd0),
    .ant1_q        (10'd0),
    .clk_dec       (clk_dec),
    .rst_dec_n     (rst_dec_n),
    .dec0_data     (dec0_data),
    .dec1_data     (dec1_data),
    .dec0_valid    (dec0_valid),
    .dec1_valid    (dec1_valid),
    .dec0_ready    (1'b1),
    .dec1_ready    (1'b1),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // BUS
  int bus_errors = 0;

  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int guard;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < 200) begin
      @(negedge clk_fab);
      guard++;
    end

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < 200) begin
      @(negedge clk_fab);
      guard++;
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0) || guard >= 200;
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bus_access(1'b1, addr, data, unused, error);
    if (error) begin
      bus_errors++;
      $display("info  write of %08h to %04h got ERROR", data, addr);
    end
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, 32'd0, data, error);
    if (error) begin
      bus_errors++;
      $display("info  read of %04h got ERROR", addr);
    end
  endtask

  // DONE MONITOR
  // bist_fail must be valid in every clk_fab cycle in which bist_done is high, not only when the bus reads it.
  bit      watching = 1'b0;
  int      done_rises;
  int      done_falls;
  int      done_cycles;
  int      lost_cycles;
  realtime done_rise_ns;

  always @(posedge bist_done) begin
    if (watching) begin
      if (done_rises == 0) done_rise_ns = $realtime;
      done_rises++;
    end
  end

  always @(negedge bist_done) begin
    if (watching) done_falls++;
  end

  always @(negedge clk_fab) begin
    if (watching && bist_done === 1'b1) begin
      done_cycles++;
      if (bist_fail !== 1'b1) lost_cycles++;
    end
  end

  // BLOCK RESET
  realtime trial_start_ns;

  task automatic reset_block();
    logic [31:0] value;
    int          guard;
    rst_sym_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_fab_n = 1'b0;
    #(200.0);
    clocks_on = 1'b0;
    #(50.0);

    trial_start_ns = $realtime;
    clocks_on = 1'b1;
    #(500.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_dec);
    rst_dec_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;

    // STATUS can read clear before the configuration load has started, so commit done is awaited.
    guard = 0;
    do begin
      bus_read(ADDR_IRQ_STATUS, value);
      guard++;
    end while (!value[1] && guard < 200);
    bus_write(ADDR_IRQ_STATUS, 32'hF);

    // CONFIGURATION
    bus_write(ADDR_WINIT + 16'h00, 32'h0000_0400);
    bus_write(ADDR_WINIT + 16'h0C, 32'h0000_0400);
    bus_write(ADDR_LMS, 32'd10);
    bus_write(ADDR_STREAM, STREAM_BOTH);
    bus_write(ADDR_CTRL, 32'h3);
    guard = 0;
    do begin
      bus_read(ADDR_STATUS, value);
      guard++;
    end while (value[0] && guard < 100);
    bus_write(ADDR_IRQ_STATUS, 32'hF);
  endtask

  // ONE BIST RUN
  // The outcome is read only once STATUS[1:0] reads 0, because BIST_RESULT gets ERROR while the symbol domain
  // is in reset.
  bit          run_ready;
  realtime     start_ns;
  realtime     decoder_rise_ns;
  logic [31:0] end_status;
  logic [31:0] end_result;
  logic [31:0] end_irq;
  logic        end_done;
  logic        end_fail;
  int          end_errors;

  // With +route=fault the buffer models carry a port-B fault, and the run fails without a decoder reset.
  bit memory_fault;

  task automatic bist_run(input int placement, input real pulse_ns, input bit pulsed);
    logic [31:0] value;
    int          guard;
    bus_errors = 0;
    reset_block();
    bus_read(ADDR_STATUS, value);
    run_ready = (value[10:0] == 11'd0) && bist_done === 1'b0 && bist_fail === 1'b0 && bus_errors == 0;
    done_rises = 0;
    done_falls = 0;
    done_cycles = 0;
    lost_cycles = 0;
    watching = 1'b1;

    // START, DECODER RESET, PULSE
    bus_write(ADDR_CTRL, 32'h100);
    start_ns = $realtime;
    fork
      if (!memory_fault) begin
        repeat (placement) @(posedge clk_sym);
        rst_dec_n = 1'b0;
        #(DECODER_RESET_NS);
        rst_dec_n = 1'b1;
        decoder_rise_ns = $realtime;
      end
      if (pulsed) begin
        #(trial_start_ns + pulse_ns - $realtime);
        rst_sym_n = 1'b0;
        #(PULSE_NS);
        rst_sym_n = 1'b1;
      end
    join

    if (pulsed) begin
      #(SETTLE_NS);
    end else begin
      fork
        wait (bist_done === 1'b1);
        #(start_ns + BIST_LIMIT_NS - $realtime);
      join_any
      disable fork;
      #(SETTLE_NS);
    end

    // OUTCOME READS
    guard = 0;
    do begin
      bus_read(ADDR_STATUS, value);
      guard++;
    end while (value[1:0] != 2'b00 && guard < 200);
    end_errors = bus_errors;
    bus_read(ADDR_STATUS, end_status);
    bus_read(ADDR_BIST_RESULT, end_result);
    bus_read(ADDR_IRQ_STATUS, end_irq);
    end_done = bist_done;
    end_fail = bist_fail;
    end_errors = bus_errors - end_errors;
    watching = 1'b0;
  endtask

  // OUTCOME
  function automatic string outcome_text();
    return $sformatf("bist_done %b, bist_fail %b, STATUS[10:8] %03b, BIST_RESULT 0x%03h, IRQ_STATUS[2] %b",
                     end_done, end_fail, end_status[10:8], end_result[9:0], end_irq[2]);
  endfunction

  function automatic bit finished_whole();
    return done_rises == 1 && done_falls == 0 && lost_cycles == 0 && end_done === 1'b1 && end_fail === 1'b1
           && end_status[10:8] == 3'b110 && end_result[9:0] == BUFFER_FAILS && end_irq[2] == 1'b1;
  endfunction

  function automatic bit aborted_clean();
    return done_rises == 0 && end_done === 1'b0 && end_fail === 1'b0 && end_status[10:8] == 3'b000
           && end_result[9:0] == 10'd0 && end_irq[2] == 1'b0;
  endfunction

  // SEQUENCE
  int      share;
  int      shares;
  int      nominal;
  int      placement;
  string   route;
  bit      found;
  realtime reference_rise_ns;
  realtime delay_ns;
  realtime pulse_ns;
  int      trials_run = 0;
  int      trials_failed = 0;
  string   verdict;
  string   position;

  initial begin
    #(1.0e3 * 200.0 * (PLACEMENTS + TRIALS));
    $display("FAIL  phase %0d: the sequence ran past %0.0f us", phase, 200.0 * (PLACEMENTS + TRIALS));
    $display("end  %0d trials, watchdog", trials_run);
    $finish;
  end

  initial begin
    if (!$value$plusargs("share=%d", share)) share = 0;
    if (!$value$plusargs("shares=%d", shares)) shares = 1;
    if (!$value$plusargs("placement=%d", nominal)) nominal = 10600;
    if (!$value$plusargs("route=%s", route)) route = "decoder";
    memory_fault = route == "fault";
    if (route != "decoder" && !memory_fault) begin
      $display("FAIL  phase %0d: unknown route %s", phase, route);
      $display("end  0 trials, bad route");
      $finish;
    end

    // POWER-UP
    // scan_mode passes the reset pins straight to every domain, so that their fall reaches the flops while the
    // synchronizers still hold unknown values.
    #(0.5);
    rst_sym_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_fab_n = 1'b0;
    #(100.0);
    scan_mode = 1'b0;

    // REFERENCE WITH THE MEMORY FAULT
    // March C- and the port-B pass alone must find the fault in all four buffers.
    found = 1'b0;
    if (memory_fault) begin
      placement = 0;
      bist_run(placement, 0.0, 1'b0);
      found = run_ready && end_errors == 0 && done_rises > 0 && finished_whole();
      delay_ns = done_rise_ns - start_ns;
    end

    // REFERENCE WITH THE DECODER RESET
    // The decoder reset alone must end the run with the four buffer fail bits. A run that instead ends late or
    // clean missed the port-B wait, and the next placement is tried.
    for (int p = 0; p < PLACEMENTS && !found && !memory_fault; p++) begin
      placement = nominal + PLACEMENT_SHIFT * phase + placement_steps[p];
      bist_run(placement, 0.0, 1'b0);
      delay_ns = done_rise_ns - decoder_rise_ns;
      if (run_ready && end_errors == 0 && done_rises > 0 && delay_ns > 0.0 && delay_ns < DONE_LIMIT_NS
          && finished_whole()) begin
        found = 1'b1;
      end else if (done_rises > 0) begin
        $display("info  phase %0d, reference: decoder reset %0d clk_sym cycles after the start missed the port-B wait, %s",
                 phase, placement, $sformatf("bist_done %0.1f ns after rst_dec_n rose, %s", delay_ns, outcome_text()));
      end else begin
        $display("info  phase %0d, reference: decoder reset %0d clk_sym cycles after the start, no bist_done, %s",
                 phase, placement, outcome_text());
      end
    end

    // REFERENCE VERDICT
    if (!found && memory_fault) begin
      $display("FAIL  phase %0d, reference: BIST from idle with the memory fault did not end with BIST_RESULT 0x%03h, %s",
               phase, BUFFER_FAILS, $sformatf("ready %b, %0d read errors, %0d rises of bist_done, %s",
                                              run_ready, end_errors, done_rises, outcome_text()));
    end else if (!found) begin
      $display("FAIL  phase %0d, reference: no placement of the decoder reset ended the run with BIST_RESULT 0x%03h",
               phase, BUFFER_FAILS);
    end
    if (!found) begin
      $display("end  0 trials, reference failed");
      $finish;
    end
    reference_rise_ns = done_rise_ns - trial_start_ns;
    if (memory_fault) begin
      $display("pass  phase %0d, reference: BIST from idle with the memory fault ended the run, %s, %s",
               phase, $sformatf("bist_done %0.1f ns after the start", delay_ns), outcome_text());
    end else begin
      $display("pass  phase %0d, reference: decoder reset %0d clk_sym cycles after the start ended the run, %s, %s",
               phase, placement, $sformatf("bist_done %0.1f ns after rst_dec_n rose", delay_ns), outcome_text());
    end

    // TRIALS
    for (int t = share; t < TRIALS; t += shares) begin
      if (offsets[t] == NO_PULSE) begin
        bist_run(placement, 0.0, 1'b0);
        position = $sformatf("phase %0d, no pulse", phase);
        if (!run_ready) verdict = "block not ready at the start";
        else if (end_errors > 0) verdict = "an outcome read got ERROR";
        else if (done_rises > 0 && (done_rise_ns - trial_start_ns - reference_rise_ns > 0.01
                                    || reference_rise_ns - (done_rise_ns - trial_start_ns) > 0.01))
          verdict = $sformatf("bist_done rose %0.3f ns away from the reference",
                              done_rise_ns - trial_start_ns - reference_rise_ns);
        else if (finished_whole()) verdict = "";
        else verdict = "outcome differs from the reference";
      end else begin
        pulse_ns = reference_rise_ns - offsets[t];
        bist_run(placement, pulse_ns, 1'b1);
        if (offsets[t] >= 0.0) position = $sformatf("phase %0d, pulse %5.1f ns before bist_done", phase, offsets[t]);
        else position = $sformatf("phase %0d, pulse %5.1f ns after bist_done", phase, -offsets[t]);
        if (!run_ready) verdict = "block not ready at the start";
        else if (end_errors > 0) verdict = "an outcome read got ERROR";
        else if (finished_whole()) verdict = "";
        else if (aborted_clean()) verdict = "";
        else if (done_rises > 0 && (lost_cycles > 0 || end_result[9:0] != BUFFER_FAILS))
          verdict = $sformatf("done with the fail bits lost (%0d of %0d done cycles without bist_fail)",
                              lost_cycles, done_cycles);
        else if (done_rises > 0 && done_falls > 0) verdict = "done rose and fell again";
        else verdict = "neither aborted nor finished whole";
      end
      trials_run++;
      if (verdict == "") begin
        if (done_rises > 0) verdict = "finished";
        else verdict = "aborted";
        $display("pass  %s: %s, %s", position, verdict, outcome_text());
      end else begin
        trials_failed++;
        $display("FAIL  %s: %s, %s", position, verdict, outcome_text());
      end
    end

    $display("end  %0d trials, %0d failed", trials_run, trials_failed);
    $finish;
  end

endmodule
