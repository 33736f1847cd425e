module irq_latency_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_CAP_CTRL   = 16'h0100;

  localparam logic [31:0] CAP_ARM         = 32'h0000_0001;
  localparam logic [31:0] CAP_REARM       = 32'h0000_0005;  // RELEASE and ARM, from HELD to ARMED
  localparam int          CAP_ARMED       = 1;
  localparam int          CAP_HELD        = 3;
  localparam int          CAPTURE_SAMPLES = 1024;

  // QUIET BOUND
  // With no report in flight, capture done is registered at the edge that enters HELD and its report leaves
  // on the next clk_sym edge. The request takes two clk_fab edges through its synchronizer, the third wakes
  // the fabric root and the fourth sets IRQ_STATUS[0]. The first of these edges comes one clk_fab cycle
  // later when the request meets the setup window, so the bound is one clk_fab cycle above what simulation
  // can show.
  localparam int BOUND_SYM_CYCLES = 1;
  localparam int BOUND_FAB_CYCLES = 5;

  localparam real EVENT_LIMIT_NS  = 2000.0;
  localparam real WATCHDOG_NS     = 1.0e6;

  // CLOCKS
  // 21 clk_sym cycles make 10 clk_fab cycles, so the edge count modulo 21 of the edge that enters HELD
  // sets its distance to the clk_fab edges, in steps of about 0.95 ns.
  localparam int  PHASES     = 21;
  localparam real FAB_PERIOD = 20.0;

  real  sym_period;
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", sym_period)) sym_period = 9.5238;
    #3.1;
    forever #(sym_period / 2.0) clk_sym = ~clk_sym;
  end

  initial begin
    #1.3;
    forever #4.0 clk_dec = ~clk_dec;
  end

  initial begin
    #6.7;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // PORTS
  logic        rst_sym_n = 1'b0;
  logic        rst_dec_n = 1'b0;
  logic        rst_fab_n = 1'b0;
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
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("%.1f ns FAIL %s", $realtime, text);
  endfunction

  // BUS
  // Inputs change at the falling edge of clk_fab, and hready is looped back from hreadyout.
  task automatic bus_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    if (guard >= 200) fail($sformatf("bus transfer at %04h never completed", addr));
    else if (ahb_hresp !== 1'b0) fail($sformatf("%s of %04h got ERROR", write ? "write" : "read", addr));
  endtask

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, addr, data, unused);
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data);
    bus_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic bus_expect(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    bus_read(addr, data);
    if ((data & mask) !== (want & mask)) fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h",
                                                        what, addr, data, want, mask));
  endtask

  // EDGE COUNT
  int sym_edge = 0;

  always @(posedge clk_sym) sym_edge++;

  // RESET AND CONFIGURATION LOAD
  // The register file keeps its reset values, so both streams are off. No word is formed, so no word is
  // dropped, and the lock detectors never update, so the lock report cannot move.
  task automatic reset_all();
    logic [31:0] status;
    int          polls;

    #(200.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_dec);
    rst_dec_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;

    polls = 0;
    do begin
      #(200.0);
      bus_read(ADDR_STATUS, status);
      polls++;
    end while ((status[2:0] != 3'b000) && polls < 100);
    if (status[2:0] != 3'b000) fail($sformatf("STATUS %08h long after the resets", status));

    bus_expect(ADDR_IRQ_STATUS, 32'h2, 32'hF, "commit done of the configuration load");
    bus_write(ADDR_IRQ_STATUS, 32'hF);
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    bus_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after the clear");
    if (irq !== 1'b0) fail("irq high before the first capture");
  endtask

  // ONE CAPTURE
  // The last sample is taken at the edge before the one that enters HELD, which is placed at count PHASE
  // modulo 21. Nothing gives an event or moves the lock in the 10 us of samples before it, so no report is
  // in flight, and the bus is idle from the ARM check until irq rises.
  realtime worst_ns = 0.0;
  realtime best_ns = 1.0e9;

  task automatic capture_trial(input int phase, input bit first);
    realtime held_ns;
    realtime rise_ns;
    realtime latency_ns;
    realtime bound_ns;
    bit      early;

    bus_write(ADDR_CAP_CTRL, first ? CAP_ARM : CAP_REARM);
    bus_expect(ADDR_CAP_CTRL, CAP_ARMED << 4, 32'h30, "capture armed");

    // SAMPLES
    do @(negedge clk_sym); while ((sym_edge + CAPTURE_SAMPLES + 1) % PHASES != phase);
    for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
      ant_valid = 1'b1;
      ant_pilot = (n == 0);
      ant0_i = 10'(n);
      ant0_q = 10'(n * 3);
      ant1_i = 10'(n * 5);
      ant1_q = 10'(n * 7);
      @(negedge clk_sym);
    end
    ant_valid = 1'b0;
    ant_pilot = 1'b0;
    early = irq;

    // LATENCY
    @(posedge clk_sym);
    held_ns = $realtime;
    fork
      begin
        wait (irq === 1'b1);
        rise_ns = $realtime;
      end
      #(EVENT_LIMIT_NS);
    join_any
    disable fork;

    bound_ns = BOUND_SYM_CYCLES * sym_period + BOUND_FAB_CYCLES * FAB_PERIOD;
    if (early !== 1'b0) begin
      fail($sformatf("phase %0d: irq high before capture entered HELD", phase));
    end else if (irq !== 1'b1) begin
      fail($sformatf("phase %0d: no irq within %.0f ns of the edge that enters HELD", phase, EVENT_LIMIT_NS));
    end else begin
      latency_ns = rise_ns - held_ns;
      if (latency_ns > worst_ns) worst_ns = latency_ns;
      if (latency_ns < best_ns) best_ns = latency_ns;
      $display("phase %2d: irq %6.2f ns after the edge that enters HELD", phase, latency_ns);
      if (latency_ns > bound_ns) begin
        fail($sformatf("phase %0d: irq %.2f ns after the edge that enters HELD, more than %0d clk_sym and %0d clk_fab cycles (%.2f ns)",
                       phase, latency_ns, BOUND_SYM_CYCLES, BOUND_FAB_CYCLES, bound_ns));
      end
    end

    // STATE AFTER THE EVENT
    bus_expect(ADDR_IRQ_STATUS, 32'h1, 32'hF, $sformatf("phase %0d: IRQ_STATUS after capture done", phase));
    bus_expect(ADDR_CAP_CTRL, CAP_HELD << 4, 32'h30, $sformatf("phase %0d: capture held", phase));
    bus_expect(ADDR_STATUS, 32'h0, 32'h37, $sformatf("phase %0d: STATUS after capture done", phase));
    bus_write(ADDR_IRQ_STATUS, 32'h1);
    bus_expect(ADDR_IRQ_STATUS, 32'h0, 32'hF, $sformatf("phase %0d: IRQ_STATUS after the clear", phase));
    if (irq !== 1'b0) fail($sformatf("phase %0d: irq high after the clear", phase));
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish in %.0f us", WATCHDOG_NS / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  // SEQUENCE
  initial begin
    int phases;

    if (!$value$plusargs("phases=%d", phases)) phases = PHASES;
    reset_all();

    // Trials step the edge that enters HELD by 8 counts, so that a shorter run still spreads it over the clk_fab cycle.
    for (int trial = 0; trial < phases; trial++) begin
      capture_trial((8 * trial) % PHASES, trial == 0);
    end

    $display("%0d trials: irq %.2f to %.2f ns after the edge that enters HELD, bound %0d clk_sym and %0d clk_fab cycles (%.2f ns)",
             phases, best_ns, worst_ns, BOUND_SYM_CYCLES, BOUND_FAB_CYCLES, BOUND_SYM_CYCLES * sym_period + BOUND_FAB_CYCLES * FAB_PERIOD);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
