`timescale 1ns/1ps
// Shift-mode bench for a scan-stitched bharani netlist.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  // CLOCKS
  // The three clocks run in phase at the shift period, because no chain crosses a domain.
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("SHIFT ERROR  +period_ns is missing");
      $fatal(1);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SHIFT MODE AND IDLE INPUTS
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [31:0] dec0_data;
  wire  [31:0] dec1_data;
  wire  [31:0] ahb_hrdata;
  wire         dec0_valid;
  wire         dec1_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire         bist_done;
  wire         bist_fail;

  bharani dut (
    .clk_sym       (clk),
    .clk_dec       (clk),
    .clk_fab       (clk),
    .rst_sym_n     (1'b1),
    .rst_dec_n     (1'b1),
    .rst_fab_n     (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ant_valid     (1'b0),
    .ant_pilot     (1'b0),
    .ant0_i        (10'd0),
    .ant0_q        (10'd0),
    .ant1_i        (10'd0),
    .ant1_q        (10'd0),
    .dec0_data     (dec0_data),
    .dec1_data     (dec1_data),
    .dec0_valid    (dec0_valid),
    .dec1_valid    (dec1_valid),
    .dec0_ready    (1'b0),
    .dec1_ready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // PATTERNS
  // Each chain gets its own 31-bit LFSR seed, so no two scan inputs carry the same sequence.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  int          cycles;

  function automatic logic [30:0] step(input logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  // SHIFT
  // scan_out is read at the falling edge before scan_in moves, so a chain of N flops shows at falling edge
  // k + N the bit that was put on its scan input at falling edge k.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR  +cycles is missing or above %0d", MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 31'h1234_5678 ^ (31'h0101_0101 * (chain + 1));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // the bit strings go to the checker, which knows the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      string text_in;
      string text_out;
      text_in = "";
      text_out = "";
      for (int cycle = 0; cycle < cycles; cycle++) begin
        text_in = {text_in, sent[chain][cycle] ? "1" : "0"};
        text_out = {text_out, seen[chain][cycle] ? "1" : "0"};
      end
      $display("SENT %0d %s", chain, text_in);
      $display("SEEN %0d %s", chain, text_out);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
