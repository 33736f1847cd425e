`timescale 1ns/1ps
// LMS slot copy in fallback and the clears of a stream switched on with the link down.
module review_tb;

  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_STREAM     = 16'h0020;
  localparam logic [15:0] ADDR_LOOP_GAIN  = 16'h0024;
  localparam logic [15:0] ADDR_LMS        = 16'h0028;
  localparam logic [15:0] ADDR_LOCK       = 16'h002C;
  localparam logic [15:0] ADDR_MAP        = 16'h0040;
  localparam logic [15:0] ADDR_WINIT      = 16'h0060;

  localparam logic [31:0] STREAM_BOTH     = 32'h0000_01F3;  // both streams, four loops, LMS, 4-QAM
  localparam logic [31:0] STREAM_FALLBACK = 32'h0000_0171;  // stream 0, loops RX0 to TX0, LMS

  // Distinct W_INIT for row 1, so that a cleared accumulator can be told from a held one
  localparam logic [31:0] WINIT_00 = 32'h0000_0400;
  localparam logic [31:0] WINIT_01 = 32'h0000_0000;
  localparam logic [31:0] WINIT_10 = 32'hFFF0_0034;
  localparam logic [31:0] WINIT_11 = 32'h0021_03E0;

  localparam int DEPTH = 4096;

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

  // PROBES
  wire [1:0]         slot          = dut.u_datapath.u_lms.slot;
  wire [1:0]         slot_copy     = dut.u_datapath.u_lms.g_engine[0].u_engine.slot;
  wire               engine_load   = dut.u_datapath.u_lms.engine_load[0];
  wire               step          = dut.u_datapath.valid[9];
  wire [12:0]        stage_valid   = dut.u_datapath.valid;
  wire               root_enable   = dut.u_clock_control.sym_enable;
  wire               root_clock    = dut.clk_sym_root;
  wire               cfg_load      = dut.cfg_load;
  wire [1:0]         stream_on     = dut.stream_on;
  wire [3:0]         loop_on       = dut.loop_on;
  wire [7:0]         lock_count    = dut.u_datapath.g_stream[1].u_lock_detector.count;
  wire               lock_bit      = dut.u_datapath.g_stream[1].u_lock_detector.lock;
  wire [23:0]        tx1_integral  = dut.u_datapath.g_loop[3].u_loop_filter.integral;
  wire [23:0]        tx1_u         = dut.u_datapath.g_loop[3].u_loop_filter.u;
  wire [23:0]        tx1_phase     = dut.u_datapath.g_loop[3].u_nco.phase;
  wire signed [11:0] tx1_c         = dut.u_datapath.g_loop[3].u_nco.c;
  wire signed [11:0] tx1_s         = dut.u_datapath.g_loop[3].u_nco.s;
  wire [23:0]        acc_re [2][2];
  wire [23:0]        acc_im [2][2];
  wire               acc_write [2][2];

  assign acc_re[0][0]    = dut.u_datapath.u_lms.g_row[0].g_column[0].held_re;
  assign acc_re[0][1]    = dut.u_datapath.u_lms.g_row[0].g_column[1].held_re;
  assign acc_re[1][0]    = dut.u_datapath.u_lms.g_row[1].g_column[0].held_re;
  assign acc_re[1][1]    = dut.u_datapath.u_lms.g_row[1].g_column[1].held_re;
  assign acc_im[0][0]    = dut.u_datapath.u_lms.g_row[0].g_column[0].held_im;
  assign acc_im[0][1]    = dut.u_datapath.u_lms.g_row[0].g_column[1].held_im;
  assign acc_im[1][0]    = dut.u_datapath.u_lms.g_row[1].g_column[0].held_im;
  assign acc_im[1][1]    = dut.u_datapath.u_lms.g_row[1].g_column[1].held_im;
  assign acc_write[0][0] = dut.u_datapath.u_lms.g_row[0].g_column[0].write;
  assign acc_write[0][1] = dut.u_datapath.u_lms.g_row[0].g_column[1].write;
  assign acc_write[1][0] = dut.u_datapath.u_lms.g_row[1].g_column[0].write;
  assign acc_write[1][1] = dut.u_datapath.u_lms.g_row[1].g_column[1].write;

  // CHECKS
  int failures [2] = '{0, 0};
  int checks [2] = '{0, 0};
  localparam int SLOT_COPY = 0;
  localparam int SWITCH_ON = 1;

  function automatic void check(int group, bit ok, string what);
    checks[group]++;
    if (ok) begin
      $display("pass  %s", what);
    end else begin
      failures[group]++;
      $display("FAIL  %s", what);
    end
  endfunction

  // BUS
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
    if (error) check(SWITCH_ON, 1'b0, $sformatf("write of %08h to %04h got ERROR", data, addr));
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, 32'd0, data, error);
    if (error) check(SWITCH_ON, 1'b0, $sformatf("read of %04h got ERROR", addr));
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
    if (status[0]) check(SWITCH_ON, 1'b0, "commit ended within 100 status reads");
  endtask

  // SAMPLES
  int          sent = 0;
  bit          traffic = 1'b0;
  logic [30:0] lfsr = 31'h2A5F_0C31;

  always @(negedge clk_sym) begin
    if (traffic) begin
      ant_valid <= 1'b1;
      ant_pilot <= lfsr[0];
      ant0_i <= 10'($urandom_range(0, 255)) - 10'd128;
      ant0_q <= 10'($urandom_range(0, 255)) - 10'd128;
      ant1_i <= 10'($urandom_range(0, 255)) - 10'd128;
      ant1_q <= 10'($urandom_range(0, 255)) - 10'd128;
      lfsr <= {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      sent = sent + 1;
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
  logic [31:0] rx_word [2][DEPTH];
  int          received [2] = '{0, 0};
  real         last_word_ns = 0.0;

  always @(negedge clk_dec) begin
    if (rst_dec_n === 1'b1) begin
      if (dec0_valid === 1'b1 && received[0] < DEPTH) begin
        rx_word[0][received[0]] = dec0_data;
        received[0]++;
        last_word_ns = $realtime;
      end
      if (dec1_valid === 1'b1 && received[1] < DEPTH) begin
        rx_word[1][received[1]] = dec1_data;
        received[1]++;
        last_word_ns = $realtime;
      end
    end
  end

  task automatic drain();
    #(3000.0);
    while ($realtime - last_word_ns < 3000.0) #(500.0);
  endtask

  // SLOT COPY MONITOR
  // The copy is compared on every edge of the ungated clock from reset on.
  bit         symbol_up = 1'b0;
  bit         in_fallback = 1'b0;
  int         copy_mismatches = 0;
  int         fallback_steps = 0;
  int         fallback_loads [4] = '{0, 0, 0, 0};
  int         fallback_writes [2][2] = '{'{0, 0}, '{0, 0}};
  string      step_trace = "";

  always @(posedge clk_sym) begin
    if (symbol_up) begin
      if (slot_copy !== slot) begin
        if (copy_mismatches < 5) begin
          $display("info  %0t ns: slot counter %0d, engine copy %0d", $time, slot, slot_copy);
        end
        copy_mismatches++;
      end
      if (in_fallback) begin
        if (step === 1'b1) begin
          if (fallback_steps < 12) step_trace = {step_trace, $sformatf(" %0d/%0d", slot, slot_copy)};
          fallback_steps++;
        end
        if (engine_load === 1'b1) fallback_loads[slot]++;
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            if (acc_write[i][j] === 1'b1) fallback_writes[i][j]++;
          end
        end
      end
    end
  end

  // ROOT MONITOR
  // Counts edges of the gated root, and records the state of the edge that applies a commit's clears.
  int         root_edges = 0;
  int         clear_edges = 0;
  logic [12:0] clear_edge_valid;
  logic [1:0]  clear_edge_stream_on;
  logic [3:0]  clear_edge_loop_on;

  always @(posedge root_clock) begin
    root_edges++;
    if (cfg_load === 1'b1) begin
      clear_edges++;
      clear_edge_valid = stage_valid;
      clear_edge_stream_on = stream_on;
      clear_edge_loop_on = loop_on;
    end
  end

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] status;
  logic [23:0] w_fallback_re [2][2];
  logic [23:0] w_fallback_im [2][2];
  logic [23:0] w_init_re [2][2];
  logic [23:0] w_init_im [2][2];
  logic [7:0]  held_count;
  logic        held_lock;
  logic [23:0] held_integral;
  logic [23:0] held_u;
  logic [23:0] held_phase;
  logic [11:0] held_c;
  logic [11:0] held_s;
  logic [23:0] held_acc_re [2];
  logic [23:0] held_acc_im [2];
  int          closed_cycles;
  int          guard;
  int          edges_before;
  int          clears_before;
  int          sent_before;
  int          first_word;
  bit          row1_unchanged;
  bit          row1_cleared;

  initial begin
    #(2000000.0);
    $display("FAIL  the sequence ended within 2 ms");
    $display("SLOT COPY FAIL  watchdog");
    $display("SWITCH ON FAIL  watchdog");
    $finish;
  end

  initial begin
    w_init_re = '{'{{WINIT_00[15:0], 8'd0}, {WINIT_01[15:0], 8'd0}}, '{{WINIT_10[15:0], 8'd0}, {WINIT_11[15:0], 8'd0}}};
    w_init_im = '{'{{WINIT_00[31:16], 8'd0}, {WINIT_01[31:16], 8'd0}},
                  '{{WINIT_10[31:16], 8'd0}, {WINIT_11[31:16], 8'd0}}};

    // RESET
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

    guard = 0;
    do begin
      bus_read(ADDR_IRQ_STATUS, value);
      guard++;
    end while (!value[1] && guard < 200);
    bus_write(ADDR_IRQ_STATUS, 32'hF);
    symbol_up = 1'b1;
    $display("info  LMS_ENGINES %0d", dut.LMS_ENGINES);
    check(SLOT_COPY, dut.LMS_ENGINES == 1, "the design is built with one LMS engine");

    // BOTH STREAMS, LOCKED AND ADAPTED
    // The lock threshold passes every error, so both counters reach 255. Stream 1 drives TX1 through M_31.
    bus_write(ADDR_WINIT + 16'h00, WINIT_00);
    bus_write(ADDR_WINIT + 16'h04, WINIT_01);
    bus_write(ADDR_WINIT + 16'h08, WINIT_10);
    bus_write(ADDR_WINIT + 16'h0C, WINIT_11);
    bus_write(ADDR_LMS, 32'd8);
    bus_write(ADDR_LOCK, 32'h3FFF);
    bus_write(ADDR_LOOP_GAIN, 32'h1212_1212);
    bus_write(ADDR_MAP + 16'h10, 32'h0000_2000);
    bus_write(ADDR_MAP + 16'h1C, 32'h0000_2000);
    bus_write(ADDR_STREAM, STREAM_BOTH);
    commit(32'h3);
    drive(600);
    drain();
    $display("info  stream 1 before switch-off: C %0d, lock %0d, TX1 I %06h, u %06h, phi %06h, c %0d, s %0d",
             lock_count, lock_bit, tx1_integral, tx1_u, tx1_phase, $signed(tx1_c), $signed(tx1_s));
    $display("info  row 1 before switch-off: A_10 %06h %06h, A_11 %06h %06h",
             acc_re[1][0], acc_im[1][0], acc_re[1][1], acc_im[1][1]);
    check(SWITCH_ON, received[1] == 600 && rx_word[1][599][30] == 1'b1 && lock_count == 8'd255 && lock_bit,
          $sformatf("both streams: stream 1 gave %0d of 600 words, the last with lock %0d, C %0d",
                    received[1], rx_word[1][599][30], lock_count));
    check(SWITCH_ON, tx1_integral != 0 && tx1_u != 0 && tx1_phase != 0 && {tx1_c, tx1_s} != {12'sd2047, 12'sd6},
          "both streams: the TX1 loop has left phase 0");
    check(SWITCH_ON, {acc_re[1][0], acc_im[1][0]} != {w_init_re[1][0], w_init_im[1][0]}
          && {acc_re[1][1], acc_im[1][1]} != {w_init_re[1][1], w_init_im[1][1]},
          "both streams: both row 1 accumulators have moved from W_INIT");

    // FALLBACK WITH CONTINUOUS VALID
    bus_write(ADDR_STREAM, STREAM_FALLBACK);
    commit(32'h1);
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        w_fallback_re[i][j] = acc_re[i][j];
        w_fallback_im[i][j] = acc_im[i][j];
      end
    end
    in_fallback = 1'b1;
    drive(800);
    drain();
    in_fallback = 1'b0;
    $display("info  slot counter/engine copy at the first valid edges in fallback:%s", step_trace);
    $display("info  engine loads in fallback by slot: %0d %0d %0d %0d",
             fallback_loads[0], fallback_loads[1], fallback_loads[2], fallback_loads[3]);
    $display("info  accumulator writes in fallback: W_00 %0d, W_01 %0d, W_10 %0d, W_11 %0d",
             fallback_writes[0][0], fallback_writes[0][1], fallback_writes[1][0], fallback_writes[1][1]);
    check(SLOT_COPY, fallback_steps == 800, $sformatf("fallback: %0d slot steps for 800 samples", fallback_steps));
    check(SLOT_COPY, copy_mismatches == 0,
          $sformatf("engine slot copy equals the slot counter at every edge (%0d edges differ)", copy_mismatches));
    check(SLOT_COPY, fallback_loads[0] == 200 && fallback_loads[1] == 200 && fallback_loads[2] == 0
          && fallback_loads[3] == 0, "fallback: the engine loads in slots 0 and 1 only, 200 times each");
    check(SLOT_COPY, fallback_writes[0][0] == 200 && fallback_writes[0][1] == 200 && fallback_writes[1][0] == 0
          && fallback_writes[1][1] == 0, "fallback: W_00 and W_01 are written 200 times each, row 1 never");
    check(SLOT_COPY, {acc_re[0][0], acc_im[0][0]} != {w_fallback_re[0][0], w_fallback_im[0][0]}
          && {acc_re[0][1], acc_im[0][1]} != {w_fallback_re[0][1], w_fallback_im[0][1]},
          "fallback: row 0 keeps adapting");
    row1_unchanged = 1'b1;
    for (int j = 0; j < 2; j++) begin
      if (acc_re[1][j] != w_fallback_re[1][j] || acc_im[1][j] != w_fallback_im[1][j]) row1_unchanged = 1'b0;
    end
    check(SLOT_COPY, row1_unchanged, "fallback: row 1 holds");

    // LINK DOWN
    // The root must stay closed for 200 cycles, so that nothing but the commit can clock the clears.
    guard = 0;
    closed_cycles = 0;
    while (closed_cycles < 200 && guard < 20000) begin
      @(posedge clk_sym);
      guard++;
      if (root_enable === 1'b0) closed_cycles++;
      else closed_cycles = 0;
    end
    edges_before = root_edges;
    repeat (50) @(posedge clk_sym);
    check(SWITCH_ON, closed_cycles >= 200 && root_edges == edges_before,
          $sformatf("link down: the clk_sym root gives no edge in the %0d cycles before the commit", closed_cycles + 50));
    held_count = lock_count;
    held_lock = lock_bit;
    held_integral = tx1_integral;
    held_u = tx1_u;
    held_phase = tx1_phase;
    held_c = tx1_c;
    held_s = tx1_s;
    for (int j = 0; j < 2; j++) begin
      held_acc_re[j] = acc_re[1][j];
      held_acc_im[j] = acc_im[1][j];
    end
    $display("info  held while off: C %0d, lock %0d, TX1 I %06h, u %06h, phi %06h, c %0d, s %0d",
             held_count, held_lock, held_integral, held_u, held_phase, $signed(held_c), $signed(held_s));
    $display("info  held while off: A_10 %06h %06h, A_11 %06h %06h",
             held_acc_re[0], held_acc_im[0], held_acc_re[1], held_acc_im[1]);

    // SWITCH-ON WITH ANT_VALID LOW
    sent_before = sent;
    clears_before = clear_edges;
    edges_before = root_edges;
    first_word = received[1];
    bus_write(ADDR_STREAM, STREAM_BOTH);
    commit(32'h1);
    repeat (4) @(posedge clk_fab);
    $display("info  switch-on: %0d root edges, %0d with the activation pulse; at that edge valid %013b, stream_on %02b, loop_on %04b",
             root_edges - edges_before, clear_edges - clears_before, clear_edge_valid, clear_edge_stream_on,
             clear_edge_loop_on);
    $display("info  after switch-on: C %0d, lock %0d, TX1 I %06h, u %06h, phi %06h, c %0d, s %0d",
             lock_count, lock_bit, tx1_integral, tx1_u, tx1_phase, $signed(tx1_c), $signed(tx1_s));
    $display("info  after switch-on: A_10 %06h %06h, A_11 %06h %06h",
             acc_re[1][0], acc_im[1][0], acc_re[1][1], acc_im[1][1]);
    check(SWITCH_ON, sent == sent_before && clear_edges - clears_before == 1 && clear_edge_valid == 13'd0
          && clear_edge_stream_on == 2'b10 && clear_edge_loop_on == 4'b1000,
          "switch-on: one activation edge, no sample in any stage, stream 1 and TX1 switched on");
    check(SWITCH_ON, lock_count == 8'd0 && lock_bit == 1'b0,
          $sformatf("switch-on: stream 1 C %0d and lock %0d, expected 0 and 0", lock_count, lock_bit));
    check(SWITCH_ON, tx1_integral == 0 && tx1_u == 0 && tx1_phase == 0,
          $sformatf("switch-on: TX1 I %06h, u %06h, phi %06h, expected 0", tx1_integral, tx1_u, tx1_phase));
    check(SWITCH_ON, tx1_c == 12'sd2047 && tx1_s == 12'sd6,
          $sformatf("switch-on: TX1 operands c %0d, s %0d, expected 2047 and 6", $signed(tx1_c), $signed(tx1_s)));
    row1_cleared = 1'b1;
    for (int j = 0; j < 2; j++) begin
      if (acc_re[1][j] != w_init_re[1][j] || acc_im[1][j] != w_init_im[1][j]) row1_cleared = 1'b0;
    end
    check(SWITCH_ON, row1_cleared, "switch-on: A_10 and A_11 are W_INIT << 8");

    // FIRST WORDS AFTER SWITCH-ON
    drive(20);
    drain();
    check(SWITCH_ON, received[1] - first_word == 20,
          $sformatf("after switch-on: stream 1 gave %0d of 20 words", received[1] - first_word));
    if (received[1] > first_word) begin
      $display("info  first dec1 word after switch-on: %08h", rx_word[1][first_word]);
      check(SWITCH_ON, rx_word[1][first_word][30] == 1'b0,
            $sformatf("after switch-on: the first dec1 word carries lock %0d", rx_word[1][first_word][30]));
    end
    check(SLOT_COPY, copy_mismatches == 0,
          $sformatf("engine slot copy equals the slot counter to the end (%0d edges differ)", copy_mismatches));

    // VERDICT
    if (failures[SLOT_COPY] == 0) $display("SLOT COPY PASS  %0d checks", checks[SLOT_COPY]);
    else $display("SLOT COPY FAIL  %0d of %0d checks failed", failures[SLOT_COPY], checks[SLOT_COPY]);
    if (failures[SWITCH_ON] == 0) $display("SWITCH ON PASS  %0d checks", checks[SWITCH_ON]);
    else $display("SWITCH ON FAIL  %0d of %0d checks failed", failures[SWITCH_ON], checks[SWITCH_ON]);
    $finish;
  end

endmodule
