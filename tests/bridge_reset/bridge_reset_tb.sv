`timescale 1ns/1fs
module bridge_reset_tb;

  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_WINIT_00   = 16'h0060;
  localparam logic [15:0] ADDR_WINIT_11   = 16'h006C;
  localparam logic [15:0] ADDR_TRACE_CTRL = 16'h0104;
  localparam logic [15:0] ADDR_W_00       = 16'h0120;
  localparam logic [15:0] ADDR_W_11       = 16'h012C;

  // With no samples and LMS off, W_ij reads its WINIT_ij, which the load after a symbol reset restores.
  // W_11 differs from W_00, so that a read answered with the previous access's word is caught.
  localparam logic [31:0] COEFFICIENT_00 = 32'h1234_0400;
  localparam logic [31:0] COEFFICIENT_11 = 32'hFC00_0567;
  localparam logic [31:0] TRACE_OLD      = 32'h0000_0050;  // K 5, RUN 0
  localparam logic [31:0] TRACE_NEW      = 32'h0000_00A0;  // K 10, RUN 0

  localparam real SYM_PERIOD = 1000.0 / 105.0;
  localparam real DEC_HALF   = 4.0;
  localparam real FAB_HALF   = 10.0;

  localparam real SYMBOL_PULSE_NS  = 1.0;
  localparam real FABRIC_PULSE_NS  = 3.0;
  localparam real FABRIC_SETTLE_NS = 600.0;
  localparam int  BUS_LIMIT        = 200;
  localparam int  LOAD_LIMIT       = 500;

  // PULSE POSITIONS
  // In ns after the clk_fab edge that takes the address phase. The request leaves two clk_fab cycles later, and
  // the reference must end at least END_MARGIN_NS before the last position.
  localparam real FIRST_NS      = 0.0;
  localparam real LAST_NS       = 180.0;
  localparam real END_MARGIN_NS = 30.0;
  localparam real STEP_NS       = 0.5;
  int positions;

  // CLOCKS
  // The femtosecond step keeps the clocks on their common period, 10 clk_fab cycles to 21 clk_sym cycles. A clk_fab
  // edge therefore rises 0.5 ns plus a multiple of a tenth of the clk_sym period after a clk_sym edge, and phase
  // 0 to 9 picks that multiple for every access of a run.
  localparam int PHASES = 10;
  logic clk_sym = 1'b0;
  logic clk_dec = 1'b0;
  logic clk_fab = 1'b0;
  real  sym_rise_ns = 0.0;

  initial begin
    forever begin
      #(SYM_PERIOD / 2.0);
      clk_sym = 1'b1;
      sym_rise_ns = $realtime;
      #(SYM_PERIOD / 2.0);
      clk_sym = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(DEC_HALF) clk_dec = 1'b1;
      #(DEC_HALF) clk_dec = 1'b0;
    end
  end

  initial begin
    #(SYM_PERIOD / 2.0 + 0.5 + FAB_HALF);
    forever begin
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
  // A transfer starts at a clk_fab falling edge. The response is sampled at the falling edge before the clk_fab
  // edge that ends the data phase, and last_cycle_ns keeps the rise of that edge's cycle.
  typedef enum int {
    RESPONSE_OKAY,
    RESPONSE_ERROR,
    RESPONSE_NONE,
    RESPONSE_UNKNOWN
  } response_t;

  real last_cycle_ns;

  task automatic bus_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output response_t response);
    int guard;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < BUS_LIMIT) begin
      @(negedge clk_fab);
      guard++;
    end

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < BUS_LIMIT) begin
      @(negedge clk_fab);
      guard++;
    end
    last_cycle_ns = $realtime - FAB_HALF;
    rdata = ahb_hrdata;
    if (guard >= BUS_LIMIT) response = RESPONSE_NONE;
    else if (ahb_hresp === 1'b1) response = RESPONSE_ERROR;
    else if (ahb_hresp === 1'b0 && !$isunknown(ahb_hrdata)) response = RESPONSE_OKAY;
    else response = RESPONSE_UNKNOWN;
  endtask

  function automatic string response_text(input response_t response, input logic [31:0] rdata, input bit write);
    case (response)
      RESPONSE_OKAY:  begin
        if (write) return "OKAY";
        return $sformatf("OKAY with 0x%08h", rdata);
      end
      RESPONSE_ERROR: return "ERROR";
      RESPONSE_NONE:  return $sformatf("no response in %0d clk_fab cycles", BUS_LIMIT);
      default:        return $sformatf("unknown response with hrdata %h", rdata);
    endcase
  endfunction

  int setup_errors = 0;

  task automatic bus_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    response_t   response;
    @(negedge clk_fab);
    bus_transfer(1'b1, addr, data, unused, response);
    if (response != RESPONSE_OKAY) begin
      setup_errors++;
      $display("info  write of 0x%08h to 0x%04h: %s", data, addr, response_text(response, unused, 1'b1));
    end
  endtask

  task automatic bus_read(input logic [15:0] addr, output logic [31:0] data, output response_t response);
    @(negedge clk_fab);
    bus_transfer(1'b0, addr, 32'd0, data, response);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, output string problem);
    logic [31:0] data;
    response_t   response;
    bus_read(addr, data, response);
    problem = "";
    if (response != RESPONSE_OKAY || data !== expected)
      problem = $sformatf("read of 0x%04h gave %s, expected 0x%08h", addr, response_text(response, data, 1'b0),
                          expected);
  endtask

  // CONFIGURATION LOAD
  // Commit done ends both the load after a symbol reset and a commit, and it is cleared again here.
  task automatic await_commit_done(output bit done);
    logic [31:0] value;
    response_t   response;
    int          guard;
    guard = 0;
    do begin
      bus_read(ADDR_IRQ_STATUS, value, response);
      guard++;
    end while (!(response == RESPONSE_OKAY && value[1] === 1'b1) && guard < LOAD_LIMIT);
    done = (guard < LOAD_LIMIT);
    bus_write(ADDR_IRQ_STATUS, 32'hF);
  endtask

  // ALIGNMENT
  // Waits for the clk_fab falling edge whose next rise comes phase_ns after a clk_sym rise.
  real phase_ns;

  task automatic align_fabric();
    real offset;
    bit  found;
    found = 1'b0;
    for (int cycle = 0; cycle < 12 && !found; cycle++) begin
      @(negedge clk_fab);
      offset = $realtime + FAB_HALF - sym_rise_ns;
      while (offset >= SYM_PERIOD) offset -= SYM_PERIOD;
      if (offset - phase_ns < 0.1 && phase_ns - offset < 0.1) found = 1'b1;
    end
    if (!found) begin
      $display("FAIL  no clk_fab edge %0.2f ns after a clk_sym edge", phase_ns);
      $display("end  0 trials, alignment failed");
      $finish;
    end
  endtask

  // SYMBOL RESET TRIAL
  // A bridge read of W_00 with a 1 ns symbol reset pulse. It must end with ERROR or with OKAY and the coefficient.
  // After the pulse the load must end and a read of W_11 must be served before the next trial.
  string kind;
  real   reference_ns;

  task automatic symbol_trial(input real offset, input bit pulsed, output string outcome, output string verdict);
    logic [31:0] rdata;
    response_t   response;
    real         address_ns;
    bit          done;
    string       problem;
    align_fabric();
    address_ns = $realtime + FAB_HALF;
    fork
      bus_transfer(1'b0, ADDR_W_00, 32'd0, rdata, response);
      if (pulsed) begin
        #(address_ns + offset - $realtime);
        rst_sym_n = 1'b0;
        #(SYMBOL_PULSE_NS);
        rst_sym_n = 1'b1;
      end
    join
    outcome = response_text(response, rdata, 1'b0);
    if (!pulsed) reference_ns = last_cycle_ns - address_ns;

    verdict = "";
    if (response == RESPONSE_OKAY && rdata !== COEFFICIENT_00)
      verdict = $sformatf("expected 0x%08h", COEFFICIENT_00);
    else if (response != RESPONSE_OKAY && response != RESPONSE_ERROR)
      verdict = "expected ERROR or OKAY";
    else if (pulsed && offset > reference_ns && response != RESPONSE_OKAY)
      verdict = "the pulse came after the answer and must not change the transfer";

    if (pulsed) begin
      await_commit_done(done);
      if (!done) begin
        if (verdict == "") verdict = $sformatf("no commit done in %0d reads after the pulse", LOAD_LIMIT);
      end else begin
        expect_read(ADDR_W_11, COEFFICIENT_11, problem);
        if (problem != "" && verdict == "") verdict = {"after the load, ", problem};
      end
    end
  endtask

  // FABRIC RESET TRIAL
  // A bridge write of TRACE_NEW over TRACE_OLD with a 3 ns fabric reset pulse. The write must end with OKAY, and
  // once the fabric side is out of reset TRACE_CTRL must hold the old or the whole new value.
  task automatic fabric_trial(input real offset, input bit pulsed, output string outcome, output string verdict);
    logic [31:0] rdata;
    logic [31:0] value;
    response_t   response;
    response_t   read_response;
    real         address_ns;
    string       problem;
    bus_write(ADDR_TRACE_CTRL, TRACE_OLD);
    expect_read(ADDR_TRACE_CTRL, TRACE_OLD, problem);

    align_fabric();
    address_ns = $realtime + FAB_HALF;
    fork
      bus_transfer(1'b1, ADDR_TRACE_CTRL, TRACE_NEW, rdata, response);
      if (pulsed) begin
        #(address_ns + offset - $realtime);
        rst_fab_n = 1'b0;
        #(FABRIC_PULSE_NS);
        rst_fab_n = 1'b1;
      end
    join
    if (!pulsed) reference_ns = last_cycle_ns - address_ns;
    if (pulsed) #(FABRIC_SETTLE_NS);

    bus_read(ADDR_TRACE_CTRL, value, read_response);
    outcome = $sformatf("write %s, TRACE_CTRL read %s", response_text(response, rdata, 1'b1),
                        response_text(read_response, value, 1'b0));
    if (read_response == RESPONSE_OKAY && value === TRACE_OLD) outcome = {outcome, " (old value)"};
    else if (read_response == RESPONSE_OKAY && value === TRACE_NEW) outcome = {outcome, " (new value)"};

    verdict = "";
    if (problem != "") begin
      verdict = {"before the trial, ", problem};
    end else if (response != RESPONSE_OKAY) begin
      verdict = "expected the write to end with OKAY";
    end else if (read_response != RESPONSE_OKAY) begin
      verdict = "expected the read back to end with OKAY";
    end else if (value !== TRACE_OLD && value !== TRACE_NEW) begin
      verdict = $sformatf("expected 0x%08h or 0x%08h", TRACE_OLD, TRACE_NEW);
    end else if (value !== TRACE_NEW && (!pulsed || offset > reference_ns)) begin
      verdict = "the write was answered before the pulse, so the new value must hold";
    end
  endtask

  // SEQUENCE
  int    phase;
  int    trials_run = 0;
  int    trials_failed = 0;
  bit    done;
  real   offset;
  string outcome;
  string verdict;
  string problem;
  string name;

  initial begin
    if (!$value$plusargs("kind=%s", kind)) kind = "symbol";
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    phase_ns = 0.5 + SYM_PERIOD / 10.0 * phase;
    positions = $rtoi((LAST_NS - FIRST_NS) / STEP_NS + 0.5) + 1;
    name = $sformatf("%s reset, phase %0d", kind, phase);

    #(1.0e3 * 10.0 * (positions + 10));
    $display("FAIL  %s: the sequence ran past %0.0f us", name, 10.0 * (positions + 10));
    $display("end  %0d trials, watchdog", trials_run);
    $finish;
  end

  initial begin
    #(0.01);
    if ((kind != "symbol" && kind != "fabric") || phase < 0 || phase >= PHASES) begin
      $display("FAIL  kind %s, phase %0d: no such run", kind, phase);
      $display("end  0 trials, no such run");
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
    #(400.0);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_dec);
    rst_dec_n = 1'b1;
    @(negedge clk_sym);
    rst_sym_n = 1'b1;

    // CONFIGURATION
    // STATUS can read clear before the load has started, so commit done is awaited.
    await_commit_done(done);
    if (!done) setup_errors++;
    bus_write(ADDR_WINIT_00, COEFFICIENT_00);
    bus_write(ADDR_WINIT_11, COEFFICIENT_11);
    bus_write(ADDR_CTRL, 32'h3);
    await_commit_done(done);
    if (!done) setup_errors++;
    expect_read(ADDR_W_00, COEFFICIENT_00, problem);
    if (problem != "") begin
      $display("info  %s", problem);
      setup_errors++;
    end
    expect_read(ADDR_W_11, COEFFICIENT_11, problem);
    if (problem != "") begin
      $display("info  %s", problem);
      setup_errors++;
    end
    if (setup_errors > 0) begin
      $display("FAIL  %s, reference: the configuration failed with %0d errors", name, setup_errors);
      $display("end  0 trials, configuration failed");
      $finish;
    end

    // REFERENCE
    if (kind == "symbol") symbol_trial(0.0, 1'b0, outcome, verdict);
    else fabric_trial(0.0, 1'b0, outcome, verdict);
    if (verdict == "" && reference_ns + END_MARGIN_NS > LAST_NS)
      verdict = $sformatf("the last pulse position %0.1f ns is less than %0.1f ns after the answer", LAST_NS,
                          END_MARGIN_NS);
    if (verdict != "") begin
      $display("FAIL  %s, reference: %s, %s", name, outcome, verdict);
      $display("end  0 trials, reference failed");
      $finish;
    end
    $display("pass  %s, reference: clk_fab %0.2f ns after clk_sym, %s, answer shown %0.1f ns after the address phase",
             name, phase_ns, outcome, reference_ns);

    // TRIALS
    for (int position = 0; position < positions; position++) begin
      offset = FIRST_NS + STEP_NS * position;
      if (kind == "symbol") symbol_trial(offset, 1'b1, outcome, verdict);
      else fabric_trial(offset, 1'b1, outcome, verdict);
      trials_run++;
      if (verdict == "") begin
        $display("pass  %s, pulse %5.1f ns after the address phase: %s", name, offset, outcome);
      end else begin
        trials_failed++;
        $display("FAIL  %s, pulse %5.1f ns after the address phase: %s, %s", name, offset, outcome, verdict);
      end
    end

    $display("end  %0d trials, %0d failed", trials_run, trials_failed);
    $finish;
  end

endmodule
