`timescale 1ns/1ps
// Memory BIST and output-buffer restarts in single-stream fallback.
module stream_off_tb;

  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h000C;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0014;
  localparam logic [15:0] ADDR_STREAM      = 16'h0020;
  localparam logic [15:0] ADDR_LMS         = 16'h0028;
  localparam logic [15:0] ADDR_WINIT       = 16'h0060;
  localparam logic [15:0] ADDR_CFG_STAMP   = 16'h0108;
  localparam logic [15:0] ADDR_SAMPLES     = 16'h010C;
  localparam logic [15:0] ADDR_DROP0       = 16'h0110;
  localparam logic [15:0] ADDR_DROP1       = 16'h0114;

  localparam logic [31:0] STREAM_BOTH      = 32'h0000_01F3;  // both streams, four loops, LMS
  localparam logic [31:0] STREAM_FALLBACK  = 32'h0000_0171;  // stream 0, loops RX0 to TX0, LMS

  // Traffic goes on through a whole BIST run, so the record holds about 20,000 samples.
  localparam int DEPTH = 32768;

  // A run ends within 12,000 clk_sym cycles (114 us) of the hold, and the rest leaves room for the quiesce.
  localparam real BIST_LIMIT_NS = 150000.0;

  // CLOCKS
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    #3.1;
    forever #(9.5238 / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    #1.3;
    forever #4.0 clk_dec = ~clk_dec;
  end

  initial begin
    #6.7;
    forever #10.0 clk_fab = ~clk_fab;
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
  logic        dec0_ready = 1'b1;
  logic        dec1_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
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
    .dec0_ready    (dec0_ready),
    .dec1_ready    (dec1_ready),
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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CHECKS
  int failures = 0;
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) begin
      $display("pass  %s", what);
    end else begin
      failures++;
      $display("FAIL  %s", what);
    end
  endfunction

  // BUS
  // Inputs change at the falling edge of clk_fab, and hready is hreadyout looped back.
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
    if (error) check(1'b0, $sformatf("write of %08h to %04h got ERROR", data, addr));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, 32'd0, data, error);
    if (error) check(1'b0, $sformatf("read of %04h got ERROR", addr));
  endtask

  task automatic commit(input logic [31:0] ctrl);
    logic [31:0] status;
    int          polls;
    bus_write(ADDR_CTRL, ctrl);
    polls = 0;
    do begin
      bus_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) check(1'b0, "commit ended within 100 status reads");
  endtask

  // SAMPLES
  // The pilot bit of each sample comes from a 31-bit LFSR and returns in bit 31 of its word, so the pilot
  // bits of a run of words tell which samples they belong to.
  bit          sent_pilot [DEPTH];
  int          sent = 0;
  logic [30:0] lfsr = 31'h2A5F_0C31;
  bit          traffic = 1'b0;

  always @(negedge clk_sym) begin
    if (traffic && sent < DEPTH) begin
      ant_valid <= 1'b1;
      ant_pilot <= lfsr[0];
      ant0_i <= 10'($urandom_range(0, 255)) - 10'd128;
      ant0_q <= 10'($urandom_range(0, 255)) - 10'd128;
      ant1_i <= 10'($urandom_range(0, 255)) - 10'd128;
      ant1_q <= 10'($urandom_range(0, 255)) - 10'd128;
      sent_pilot[sent] = lfsr[0];
      sent = sent + 1;
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
    end else begin
      ant_valid <= 1'b0;
      ant_pilot <= 1'b0;
    end
  end

  task automatic drive(input int count);
    int last;
    last = sent + count;
    traffic = 1'b1;
    wait (sent >= last);
    traffic = 1'b0;
  endtask

  // DECODER PORTS
  // Ready stays high, so every cycle with valid high is one transfer. Valid is read at the falling edge.
  bit  rx_pilot [2][DEPTH];
  bit  rx_drop [2][DEPTH];
  int  received [2] = '{0, 0};
  int  valid_in_reset = 0;
  real last_word_ns = 0.0;

  always @(negedge clk_dec) begin
    if (rst_dec_n !== 1'b1) begin
      if (dec0_valid !== 1'b0 || dec1_valid !== 1'b0) valid_in_reset++;
    end else begin
      if (dec0_valid === 1'b1 && received[0] < DEPTH) begin
        rx_pilot[0][received[0]] = dec0_data[31];
        rx_drop[0][received[0]] = dec0_data[29];
        received[0]++;
        last_word_ns = $realtime;
      end
      if (dec1_valid === 1'b1 && received[1] < DEPTH) begin
        rx_pilot[1][received[1]] = dec1_data[31];
        rx_drop[1][received[1]] = dec1_data[29];
        received[1]++;
        last_word_ns = $realtime;
      end
    end
  end

  // Both buffers have drained once no word has come for 3 us after the last sample.
  task automatic drain();
    #(3000.0);
    while ($realtime - last_word_ns < 3000.0) #(500.0);
  endtask

  // WORD RUNS
  function automatic bit run_matches(int stream, int first_word, int count, int first_sample);
    if (count < 0 || first_sample < 0) return 1'b0;
    if (first_sample + count > sent || first_word + count > received[stream]) return 1'b0;
    for (int k = 0; k < count; k++) begin
      if (rx_pilot[stream][first_word + k] != sent_pilot[first_sample + k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int drop_flags(int stream, int first_word, int count);
    int flags = 0;
    for (int k = 0; k < count; k++) flags += rx_drop[stream][first_word + k];
    return flags;
  endfunction

  // BIST
  bit bist_finished;

  task automatic wait_bist(input string how, input logic [9:0] expected);
    realtime     started;
    logic [31:0] status;
    logic [31:0] result;
    string       memories;
    if (expected != 10'd0) memories = "faulty";
    else memories = "good";
    started = $realtime;
    wait (bist_done === 1'b0);
    bist_finished = 1'b0;
    fork
      begin
        wait (bist_done === 1'b1);
        bist_finished = 1'b1;
      end
      #(BIST_LIMIT_NS);
    join_any
    disable fork;
    check(bist_finished, $sformatf("BIST by %s: bist_done rose within %0.0f us", how, BIST_LIMIT_NS / 1000.0));
    if (!bist_finished) return;
    $display("info  BIST by %s took %0.1f us", how, ($realtime - started) / 1000.0);

    @(negedge clk_fab);
    @(negedge clk_fab);
    check(bist_fail === (expected != 10'd0),
          $sformatf("BIST by %s: bist_fail is %b with the memories %s", how, bist_fail, memories));
    bus_read(ADDR_STATUS, status);
    check(status[10:8] == {expected != 10'd0, 2'b10},
          $sformatf("BIST by %s: STATUS[10:8] is %03b, expected %03b", how, status[10:8], {expected != 10'd0, 2'b10}));
    bus_read(ADDR_BIST_RESULT, result);
    check(result[9:0] == expected,
          $sformatf("BIST by %s: BIST_RESULT is 0x%03h, expected 0x%03h", how, result[9:0], expected));
  endtask

  // SEQUENCE
  logic [9:0]  bist_expected;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] drop0_before;
  logic [31:0] drop1_before;
  logic [31:0] samples_seen;
  logic [31:0] stamp;
  int          phase_sample;
  int          phase_word [2];
  int          split_sample;
  int          split_word [2];
  int          ignored;
  int          start_sample;
  int          words_before;
  int          words_after;
  int          expected_first;
  int          guard;

  initial begin
    #(3000000.0);
    $display("FAIL  the sequence ended within 3 ms");
    $display("STREAM OFF FAIL  watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("bist_expect=%h", bist_expected)) bist_expected = 10'd0;
    $display("info  expected BIST_RESULT 0x%03h", bist_expected);

    // RESET
    // Flops start at random values here and reset only on an edge of their reset. scan_mode passes the pins
    // straight to every domain until the pins have fallen, so that the fall reaches every flop before the
    // first clock edge, whatever the synchronizers held.
    #(0.5);
    rst_sym_n = 1'b0;
    rst_dec_n = 1'b0;
    rst_fab_n = 1'b0;
    #(100.0);
    scan_mode = 1'b0;
    #(400.0);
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
    bus_read(ADDR_STATUS, status);
    check(value[1] && status[2:0] == 3'b000, "every domain out of reset and the configuration loaded");

    // BOTH STREAMS
    bus_write(ADDR_WINIT + 16'h00, 32'h0000_0400);
    bus_write(ADDR_WINIT + 16'h0C, 32'h0000_0400);
    bus_write(ADDR_LMS, 32'd10);
    bus_write(ADDR_STREAM, STREAM_BOTH);
    commit(32'h3);
    drive(600);
    drain();
    check(received[0] == 600 && run_matches(0, 0, 600, 0),
          $sformatf("both streams on: stream 0 gave %0d of 600 words in order", received[0]));
    check(received[1] == 600 && run_matches(1, 0, 600, 0),
          $sformatf("both streams on: stream 1 gave %0d of 600 words in order", received[1]));

    // SWITCH TO FALLBACK DURING TRAFFIC
    // No stream 1 word is formed for a sample whose edge 8 comes after the activation edge E, so its last
    // word is for sample CFG_STAMP - 9.
    phase_sample = sent;
    phase_word = received;
    fork
      drive(1000);
      begin
        wait (sent >= phase_sample + 400);
        bus_write(ADDR_STREAM, STREAM_FALLBACK);
        commit(32'h1);
      end
    join
    drain();
    bus_read(ADDR_CFG_STAMP, stamp);
    bus_read(ADDR_SAMPLES, samples_seen);
    check(samples_seen == 32'(sent), $sformatf("SAMPLES is %0d after %0d samples", samples_seen, sent));
    check(received[0] - phase_word[0] == 1000 && run_matches(0, phase_word[0], 1000, phase_sample),
          $sformatf("fallback entry: stream 0 gave %0d of 1000 words in order", received[0] - phase_word[0]));
    check(received[1] == int'(stamp) - 8 && run_matches(1, 0, received[1], 0),
          $sformatf("fallback entry: stream 1 gave words for samples 0 to %0d, CFG_STAMP %0d", received[1] - 1, stamp));
    bus_read(ADDR_DROP0, drop0_before);
    bus_read(ADDR_DROP1, drop1_before);
    check(drop0_before == 0 && drop1_before == 0,
          $sformatf("fallback entry: DROP0 %0d and DROP1 %0d", drop0_before, drop1_before));

    // BIST BY REGISTER FROM IDLE
    // Stream 1 is off, so its writer and reader are at rest with their gates closed.
    phase_word = received;
    bus_write(ADDR_CTRL, 32'h100);
    wait_bist("register", bist_expected);
    if (!bist_finished) begin
      $display("STREAM OFF FAIL  %0d of %0d checks failed, BIST did not end", failures + 1, checks);
      $finish;
    end
    check(received[0] == phase_word[0] && received[1] == phase_word[1], "BIST by register: no word at either port");

    // STREAM 0 AFTER BIST
    phase_sample = sent;
    phase_word = received;
    drive(800);
    drain();
    check(received[0] - phase_word[0] == 800 && run_matches(0, phase_word[0], 800, phase_sample)
          && drop_flags(0, phase_word[0], 800) == 0,
          $sformatf("after BIST: stream 0 gave %0d of 800 words in order, none flagged", received[0] - phase_word[0]));
    check(received[1] == phase_word[1], "after BIST: no stream 1 word");

    // BIST BY PIN DURING STREAM 0 TRAFFIC
    // Samples are ignored from the hold to the end of the run. Words after the run must be the newest
    // samples, in order and unflagged.
    phase_sample = sent;
    phase_word = received;
    traffic = 1'b1;
    wait (sent >= phase_sample + 300);
    @(negedge clk_fab);
    bist_start = 1'b1;
    repeat (3) @(negedge clk_fab);
    bist_start = 1'b0;
    start_sample = sent;
    wait_bist("pin during traffic", bist_expected);
    if (!bist_finished) begin
      traffic = 1'b0;
      $display("STREAM OFF FAIL  %0d of %0d checks failed, BIST did not end", failures + 1, checks);
      $finish;
    end
    split_sample = sent;
    split_word = received;
    wait (sent >= split_sample + 800);
    traffic = 1'b0;
    drain();
    words_after = received[0] - split_word[0];
    check(run_matches(0, phase_word[0], split_word[0] - phase_word[0], phase_sample) && split_word[0] > phase_word[0],
          $sformatf("BIST during traffic: %0d stream 0 words before the run, in order", split_word[0] - phase_word[0]));
    check(words_after >= sent - split_sample && words_after <= sent - start_sample
          && run_matches(0, split_word[0], words_after, sent - words_after)
          && drop_flags(0, phase_word[0], received[0] - phase_word[0]) == 0,
          $sformatf("BIST during traffic: %0d stream 0 words after the run, the newest samples in order, none flagged",
                    words_after));
    check(received[1] == phase_word[1], "BIST during traffic: no stream 1 word");
    bus_read(ADDR_DROP0, value);
    check(value == drop0_before, $sformatf("BIST during traffic: DROP0 stays %0d (reads %0d)", drop0_before, value));

    // DECODER RESET DURING STREAM 0 TRAFFIC
    // The restart drops and counts stream 0 words, and the first word written after it carries the drop flag.
    phase_sample = sent;
    phase_word = received;
    traffic = 1'b1;
    wait (sent >= phase_sample + 500);
    @(posedge clk_dec);
    #(1.0);
    rst_dec_n = 1'b0;
    split_sample = sent;
    split_word = received;
    #(200.0);
    @(posedge clk_dec);
    #(1.0);
    rst_dec_n = 1'b1;
    wait (sent >= phase_sample + 1500);
    traffic = 1'b0;
    drain();
    bus_read(ADDR_DROP0, value);
    words_before = split_word[0] - phase_word[0];
    words_after = received[0] - split_word[0];
    check(valid_in_reset == 0,
          $sformatf("decoder reset: dec0_valid and dec1_valid low in reset (%0d cycles high)", valid_in_reset));
    check(run_matches(0, phase_word[0], words_before, phase_sample),
          $sformatf("decoder reset: %0d stream 0 words before the reset, in order", words_before));
    check(words_after > 0 && run_matches(0, split_word[0], words_after, sent - words_after),
          $sformatf("decoder reset: %0d stream 0 words after the restart, the newest samples in order", words_after));
    check(words_after > 0 && rx_drop[0][split_word[0]] == 1'b1 && drop_flags(0, split_word[0], words_after) == 1,
          "decoder reset: the first stream 0 word after the restart alone carries the drop flag");
    check(value > drop0_before && 1500 - words_before - words_after >= int'(value - drop0_before),
          $sformatf("decoder reset: DROP0 rose by %0d, %0d samples gave no word", value - drop0_before,
                    1500 - words_before - words_after));
    check(received[1] == phase_word[1], "decoder reset: no stream 1 word");
    drop0_before = value;

    // STREAM 1 ON AGAIN DURING TRAFFIC
    // The first stream 1 word is for the sample whose edge 3 is E + 1, sample CFG_STAMP - 3. SAMPLES leaves
    // out the samples that BIST ignored, which the offset puts back.
    bus_read(ADDR_SAMPLES, samples_seen);
    ignored = sent - int'(samples_seen);
    $display("info  %0d samples ignored during BIST", ignored);
    phase_sample = sent;
    phase_word = received;
    fork
      drive(1500);
      begin
        wait (sent >= phase_sample + 400);
        bus_write(ADDR_STREAM, STREAM_BOTH);
        commit(32'h1);
      end
    join
    drain();
    bus_read(ADDR_CFG_STAMP, stamp);
    expected_first = int'(stamp) - 3 + ignored;
    words_after = received[1] - phase_word[1];
    check(received[0] - phase_word[0] == 1500 && run_matches(0, phase_word[0], 1500, phase_sample)
          && drop_flags(0, phase_word[0], 1500) == 0,
          $sformatf("stream 1 on again: stream 0 gave %0d of 1500 words in order, none flagged",
                    received[0] - phase_word[0]));
    check(words_after == sent - expected_first && run_matches(1, phase_word[1], words_after, expected_first)
          && drop_flags(1, phase_word[1], words_after) == 0,
          $sformatf("stream 1 on again: stream 1 gave %0d words from sample %0d (expected %0d from %0d), none flagged",
                    words_after, sent - words_after, sent - expected_first, expected_first));
    bus_read(ADDR_DROP0, value);
    check(value == drop0_before, $sformatf("stream 1 on again: DROP0 stays %0d (reads %0d)", drop0_before, value));
    bus_read(ADDR_DROP1, value);
    check(value == 0, $sformatf("stream 1 on again: DROP1 is %0d", value));

    // VERDICT
    if (failures == 0) $display("STREAM OFF PASS  %0d checks", checks);
    else $display("STREAM OFF FAIL  %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
