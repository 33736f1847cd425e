`timescale 1ns/1ps
module portb_reset_tb;

  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0014;
  localparam logic [15:0] ADDR_STREAM      = 16'h0020;
  localparam logic [15:0] ADDR_LMS         = 16'h0028;
  localparam logic [15:0] ADDR_WINIT       = 16'h0060;
  localparam logic [15:0] ADDR_DROP0       = 16'h0110;
  localparam logic [15:0] ADDR_DROP1       = 16'h0114;

  localparam logic [31:0] STREAM_BOTH      = 32'h0000_01F3;  // both streams, four loops, LMS, 4-QAM
  localparam logic [9:0]  BUFFER_FAILS     = 10'h03C;        // u_obuf_s0_b0 to u_obuf_s1_b1

  // step_t codes of pnt_mbist
  localparam logic [3:0]  MBIST_PATTERN    = 4'd5;
  localparam logic [3:0]  MBIST_PORTB_SEND = 4'd6;
  localparam logic [3:0]  MBIST_PORTB_WAIT = 4'd7;

  localparam real SYM_PERIOD = 9.5238;
  localparam real DEC_PERIOD = 8.0;
  localparam real FAB_PERIOD = 20.0;

  // Traffic runs for 3 us before the start, so that a reader still holds a bank when BIST holds the writers.
  localparam real TRAFFIC_LEAD_NS = 3000.0;
  localparam real BIST_LIMIT_NS   = 150000.0;
  localparam real SETTLE_NS       = 5000.0;

  // RESTART BOUND
  // After bist_done the writers fill bank 0 before its first word can reach a decoder port: 256 samples at one
  // per clk_sym cycle, plus 32 clk_sym cycles for the datapath, the clk_sym gates and the hand-over, and
  // 8 clk_dec cycles for the reader to take the bank and read ahead. The done crossing only shortens this.
  localparam real RESTART_BOUND_NS = (256.0 + 32.0) * SYM_PERIOD + 8.0 * DEC_PERIOD;

  // DROP BOUND
  // A run that the decoder reset ends can take samples again while the decoder is still in reset or in its
  // restart, and the writers count those words. They fall within the pulse, 13 clk_dec cycles for the
  // synchronizer and the export, and 6 clk_sym cycles for the restart handshake. The restart bound grows by
  // one clk_sym cycle for each word that the bound allows.
  localparam real DROP_WINDOW_NS = 13.0 * DEC_PERIOD + 6.0 * SYM_PERIOD;

  // Decoder reset pulses in ns, and the offsets of their fall from the first rise of the port-B request, in ns.
  // Each phase set adds 2.5 ns to every offset, so that the four sets fill each 10 ns step at 2.5 ns.
  localparam int PULSES = 2;
  real pulse_widths [PULSES] = '{1.0, 100.0};
  localparam int OFFSETS = 28;
  real offsets [OFFSETS] = '{
    -400.0, -250.0, -200.0, -180.0, -160.0, -140.0, -120.0, -110.0, -100.0, -90.0, -80.0, -70.0, -60.0, -50.0,
    -40.0, -30.0, -20.0, -10.0, 0.0, 10.0, 20.0, 30.0, 40.0, 50.0, 60.0, 80.0, 150.0, 1000.0
  };

  // CLOCKS
  // The clocks stop in each block reset and start again with the same phases, so that every trial repeats
  // the reference run up to its pulse. Each phase set moves clk_dec and clk_fab against clk_sym. The clk_dec
  // starts put the first port-B request 7.4, 2.9, 5.4 and 1.3 ns after a clk_dec rise on the current RTL,
  // which the reference line of each set reports.
  real  dec_starts [4] = '{4.3, 7.3, 6.3, 7.3};
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;
  bit   clocks_on = 1'b1;
  int   phase;
  real  dec_start;
  real  fab_start;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    dec_start = dec_starts[phase % 4];
    fab_start = 6.7 + 5.0 * phase;
  end

  always begin
    wait (clocks_on);
    #3.1;
    while (clocks_on) begin
      #(SYM_PERIOD / 2.0) clk_sym = 1'b1;
      #(SYM_PERIOD / 2.0) clk_sym = 1'b0;
    end
  end

  always begin
    wait (clocks_on);
    #(dec_start);
    while (clocks_on) begin
      #(DEC_PERIOD / 2.0) clk_dec = 1'b1;
      #(DEC_PERIOD / 2.0) clk_dec = 1'b0;
    end
  end

  always begin
    wait (clocks_on);
    #(fab_start);
    while (clocks_on) begin
      #(FAB_PERIOD / 2.0) clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0) clk_fab = 1'b0;
    end
  end

  // PORTS
  logic        rst_sym_n = 1'b1;
  logic        rst_dec_n = 1'b1;
  logic        rst_fab_n = 1'b1;
  logic        ant_valid = 1'b0;
  logic        ant_pilot = 1'b0;
  logic [9:0]  ant0_i = '0;
  logic [9:0]  ant0_q = '0;
  logic [9:0]  ant1_i = '0;
  logic [9:0]  ant1_q = '0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_mode = 1'b1;
  logic        bist_start = 1'b0;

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
    .ant_valid     (ant_valid),
    .ant_pilot     (ant_pilot),
    .ant0_i        (ant0_i),
    .ant0_q        (ant0_q),
    .ant1_i        (ant1_i),
    .ant1_q        (ant1_q),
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
    .bist_start    (bist_start),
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
      $display("info  phase %0d: write of %08h to %04h got ERROR", phase, data, addr);
    end
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, 32'd0, data, error);
    if (error) begin
      bus_errors++;
      $display("info  phase %0d: read of %04h got ERROR", phase, addr);
    end
  endtask

  // TRAFFIC
  // A sample in every clk_sym cycle, from an LFSR that restarts with each trial.
  bit          traffic = 1'b0;
  logic [30:0] lfsr;

  always @(negedge clk_sym) begin
    if (traffic) begin
      ant_valid <= 1'b1;
      ant_pilot <= lfsr[0];
      ant0_i <= {lfsr[9:3], 3'b000} - 10'd512;
      ant0_q <= {lfsr[19:13], 3'b000} - 10'd512;
      ant1_i <= {lfsr[29:23], 3'b000} - 10'd512;
      ant1_q <= {lfsr[16:10], 3'b000} - 10'd512;
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end else begin
      ant_valid <= 1'b0;
      ant_pilot <= 1'b0;
    end
  end

  // MONITORS
  // Port-B activity is taken from the hierarchy: the port-B BIST enable of the output buffers and the step
  // of the decoder-side pass. The wait is met when the synchronized decoder reset export is high in a
  // clk_sym cycle in which BIST sends or waits for its port-B request.
  bit      watching = 1'b0;
  realtime trial_start_ns;
  realtime pattern_ns;
  realtime request_ns;
  realtime request_dec_ns;
  realtime dec_rise_ns;
  realtime done_ns;
  realtime pulse_end_ns;
  realtime first_word_ns [2];
  int      done_rises;
  int      done_falls;
  int      done_cycles;
  int      lost_cycles;
  int      false_cycles;
  int      requests;
  int      passes;
  int      passes_after_pulse;
  int      passes_after_done;
  int      portb_cycles_after_done;
  int      flagged_words;
  bit      wait_met;
  bit      pulse_given;
  realtime reference_pattern_ns;
  realtime reference_request_ns;

  always @(posedge bist_done) begin
    if (watching) begin
      if (done_rises == 0) done_ns = $realtime;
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
      if (bist_fail !== 1'b0) false_cycles++;
    end
  end

  always @(posedge clk_dec) begin
    dec_rise_ns = $realtime;
  end

  always @(posedge dut.u_mbist.u_request.request) begin
    if (watching) begin
      if (requests == 0) begin
        request_ns = $realtime;
        request_dec_ns = $realtime - dec_rise_ns;
      end
      requests++;
    end
  end

  always @(negedge clk_sym) begin
    if (watching) begin
      if (pattern_ns < 0.0 && dut.u_mbist.step == MBIST_PATTERN) pattern_ns = $realtime;
      if (dut.dec_export_sym === 1'b1
          && (dut.u_mbist.step == MBIST_PORTB_SEND || dut.u_mbist.step == MBIST_PORTB_WAIT)) begin
        wait_met = 1'b1;
      end
    end
  end

  always @(posedge dut.obuf_b_bist_en) begin
    if (watching) begin
      passes++;
      if (pulse_given && $realtime > pulse_end_ns) passes_after_pulse++;
      if (done_rises > 0) passes_after_done++;
    end
  end

  always @(negedge clk_dec) begin
    if (watching && done_rises > 0 && (dut.u_mbist.u_portb.busy !== 1'b0 || dut.obuf_b_bist_en !== 1'b0)) begin
      portb_cycles_after_done++;
    end
  end

  always @(negedge clk_dec) begin
    if (watching && done_rises > 0) begin
      if (dec0_valid === 1'b1 && first_word_ns[0] < 0.0) first_word_ns[0] = $realtime;
      if (dec1_valid === 1'b1 && first_word_ns[1] < 0.0) first_word_ns[1] = $realtime;
      if (dec0_valid === 1'b1 && dec0_data[29] === 1'b1) flagged_words++;
      if (dec1_valid === 1'b1 && dec1_data[29] === 1'b1) flagged_words++;
    end
  end

  // BLOCK RESET
  task automatic reset_block();
    logic [31:0] value;
    int          guard;
    traffic = 1'b0;
    rst_sym_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_fab_n = 1'b0;
    #(200.0);
    clocks_on = 1'b0;
    #(50.0);

    trial_start_ns = $realtime;
    lfsr = 31'h2A5F_0C31;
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
  // Phases 1 and 3 start BIST by the pin, phases 0 and 2 by CTRL.BIST_START.
  bit          run_ready;
  logic [31:0] end_status;
  logic [31:0] end_result;
  logic [31:0] end_irq;
  logic [31:0] end_drop [2];
  logic        end_done;
  logic        end_fail;
  int          end_errors;
  realtime     start_ns;

  task automatic bist_run(input realtime pulse_at_ns, input real width_ns, input bit pulsed);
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
    false_cycles = 0;
    requests = 0;
    passes = 0;
    passes_after_pulse = 0;
    passes_after_done = 0;
    portb_cycles_after_done = 0;
    flagged_words = 0;
    wait_met = 1'b0;
    pulse_given = 1'b0;
    pattern_ns = -1.0;
    request_ns = -1.0;
    done_ns = -1.0;
    pulse_end_ns = -1.0;
    first_word_ns = '{-1.0, -1.0};
    watching = 1'b1;

    // TRAFFIC, START
    traffic = 1'b1;
    #(TRAFFIC_LEAD_NS);
    if (phase % 2 == 1) begin
      @(negedge clk_fab);
      bist_start = 1'b1;
      start_ns = $realtime;
      repeat (4) @(negedge clk_fab);
      bist_start = 1'b0;
    end else begin
      bus_write(ADDR_CTRL, 32'h100);
      start_ns = $realtime;
    end

    // DECODER RESET
    fork
      if (pulsed) begin
        #(trial_start_ns + pulse_at_ns - $realtime);
        rst_dec_n = 1'b0;
        #(width_ns);
        rst_dec_n = 1'b1;
        pulse_end_ns = $realtime;
        pulse_given = 1'b1;
      end
      begin
        fork
          wait (bist_done === 1'b1);
          #(start_ns + BIST_LIMIT_NS - $realtime);
        join_any
        disable fork;
      end
    join
    #(SETTLE_NS);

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
    bus_read(ADDR_DROP0, end_drop[0]);
    bus_read(ADDR_DROP1, end_drop[1]);
    end_done = bist_done;
    end_fail = bist_fail;
    end_errors = bus_errors - end_errors;
    watching = 1'b0;
    traffic = 1'b0;
  endtask

  // OUTCOME
  function automatic string outcome_text();
    string words;
    string wait_text;
    words = "";
    for (int s = 0; s < 2; s++) begin
      if (first_word_ns[s] < 0.0) words = {words, $sformatf(", no dec%0d word", s)};
      else words = {words, $sformatf(", dec%0d %0.0f ns", s, first_word_ns[s] - done_ns)};
    end
    wait_text = "missed";
    if (wait_met) wait_text = "met";
    return $sformatf("%s, BIST_RESULT 0x%03h, bist_fail %b, STATUS[10:8] %03b, DROP0 %0d, DROP1 %0d%s",
                     wait_text, end_result[9:0], end_fail, end_status[10:8], end_drop[0], end_drop[1], words);
  endfunction

  // Every problem found, or an empty string.
  function automatic string verdict_text(input bit pulsed, input real width_ns);
    string      problems;
    logic [9:0] expected;
    int         drop_bound;
    real        restart_bound_ns;
    problems = "";
    expected = wait_met ? BUFFER_FAILS : 10'd0;
    drop_bound = pulsed ? int'($ceil((width_ns + DROP_WINDOW_NS) / SYM_PERIOD)) : 0;
    restart_bound_ns = RESTART_BOUND_NS + drop_bound * SYM_PERIOD;
    if (!run_ready) return "block not ready at the start";
    if (end_errors > 0) return "an outcome read got ERROR";
    if (pattern_ns < 0.0) return "no port-B pattern step";
    if (pulsed && (pattern_ns - trial_start_ns - reference_pattern_ns > 0.01
                   || reference_pattern_ns - (pattern_ns - trial_start_ns) > 0.01)) begin
      return "run out of step with the reference";
    end
    if (done_rises == 0) return $sformatf("no bist_done within %0.0f us of the start", BIST_LIMIT_NS / 1000.0);

    // RESULT
    if (done_rises > 1 || done_falls > 0) problems = {problems, "; bist_done rose more than once or fell"};
    if (end_result[9:0] != expected) begin
      problems = {problems, $sformatf("; BIST_RESULT 0x%03h, expected 0x%03h", end_result[9:0], expected)};
    end else if (end_done !== 1'b1 || end_fail !== (expected != 10'd0) || end_status[10:8] != {expected != 10'd0, 2'b10}
                 || end_irq[2] !== 1'b1) begin
      problems = {problems, "; done or fail bits disagree with BIST_RESULT"};
    end
    if (expected != 10'd0 && lost_cycles > 0) begin
      problems = {problems, $sformatf("; bist_fail low in %0d of %0d done cycles", lost_cycles, done_cycles)};
    end
    if (expected == 10'd0 && false_cycles > 0) begin
      problems = {problems, $sformatf("; bist_fail high in %0d of %0d done cycles", false_cycles, done_cycles)};
    end

    // PORT-B PASSES
    if (wait_met && passes_after_pulse > 0) begin
      problems = {problems, $sformatf("; port-B pass started after the decoder reset (%0d)", passes_after_pulse)};
    end
    if (!wait_met && passes != 2) problems = {problems, $sformatf("; %0d port-B passes in a full run", passes)};
    if (passes_after_done > 0 || portb_cycles_after_done > 0) begin
      problems = {problems, $sformatf("; port-B pass active after bist_done for %0d clk_dec cycles",
                                      portb_cycles_after_done)};
    end

    // RESTART AND DROPS
    for (int s = 0; s < 2; s++) begin
      if (first_word_ns[s] < 0.0 || first_word_ns[s] - done_ns > restart_bound_ns) begin
        problems = {problems, $sformatf("; no dec%0d word within %0.0f ns of bist_done", s, restart_bound_ns)};
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (end_drop[s] > drop_bound) begin
        problems = {problems, $sformatf("; DROP%0d %0d above %0d", s, end_drop[s], drop_bound)};
      end
    end
    if (!pulsed && flagged_words > 0) problems = {problems, "; words flagged as after a drop"};

    if (problems == "") return "";
    return problems.substr(2, problems.len() - 1);
  endfunction

  // SEQUENCE
  int      share;
  int      shares;
  int      trial;
  int      trials_run = 0;
  int      trials_failed = 0;
  string   verdict;
  string   position;
  real     offset;
  real     width;

  initial begin
    #(1.0e3 * 130.0 * (1 + PULSES * OFFSETS));
    $display("FAIL  phase %0d: the sequence ran past the watchdog", phase);
    $display("end  %0d trials, watchdog", trials_run);
    $finish;
  end

  initial begin
    if (!$value$plusargs("share=%d", share)) share = 0;
    if (!$value$plusargs("shares=%d", shares)) shares = 1;

    // POWER-UP
    // scan_mode passes the reset pins straight to every domain, so that their fall reaches the flops while the
    // synchronizers still hold unknown values.
    #(0.5);
    rst_sym_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_fab_n = 1'b0;
    #(100.0);
    scan_mode = 1'b0;

    // REFERENCE
    // Traffic and BIST without a decoder reset. It gives the times of the pattern step and of the request.
    bist_run(0.0, 0.0, 1'b0);
    reference_pattern_ns = pattern_ns - trial_start_ns;
    reference_request_ns = request_ns - trial_start_ns;
    verdict = verdict_text(1'b0, 0.0);
    if (verdict == "" && (requests != 2 || wait_met)) verdict = $sformatf("%0d port-B requests", requests);
    trials_run++;
    if (verdict != "") begin
      trials_failed++;
      $display("FAIL  phase %0d, no pulse: %s, %s", phase, verdict, outcome_text());
      $display("end  %0d trials, reference failed", trials_run);
      $finish;
    end
    $display("%s  phase %0d, no pulse: request %0.1f ns after the start and %0.1f ns after a clk_dec rise, %s, %s",
             share == 0 ? "pass" : "info", phase, request_ns - start_ns, request_dec_ns,
             $sformatf("bist_done %0.1f ns after the start", done_ns - start_ns), outcome_text());
    if (share != 0) trials_run--;

    // TRIALS
    trial = 0;
    for (int w = 0; w < PULSES; w++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        if (trial % shares == share) begin
          width = pulse_widths[w];
          offset = offsets[o] + 2.5 * phase;
          bist_run(reference_request_ns + offset, width, 1'b1);
          position = $sformatf("phase %0d, pulse %5.1f ns at %7.1f ns from the request", phase, width, offset);
          verdict = verdict_text(1'b1, width);
          trials_run++;
          if (verdict == "") begin
            $display("pass  %s: %s", position, outcome_text());
          end else begin
            trials_failed++;
            $display("FAIL  %s: %s, %s", position, verdict, outcome_text());
          end
        end
        trial++;
      end
    end

    $display("end  %0d trials, %0d failed", trials_run, trials_failed);
    $finish;
  end

endmodule
