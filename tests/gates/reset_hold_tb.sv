`timescale 1ns/1ps
// Kit flops and latches whose reset or set is held from time 0 while their clocks are stopped or gated.
module reset_hold_tb;

  localparam int NETS = 16;

  logic clk;
  logic stopped_clk;
  logic reset_pin_n;
  logic set_pin_n;
  logic overlap_set_n;
  logic gate_enable;
  logic data;
  int   failures;
  int   checks;

  wire            tie_high;
  wire [NETS-1:0] reset_stage;
  wire [NETS-1:0] reset_n;
  wire [NETS-1:0] set_stage;
  wire [NETS-1:0] set_n;
  wire [NETS-1:0] gated_clk;
  wire [NETS-1:0] gated;
  wire [NETS-1:0] stopped;
  wire [NETS-1:0] preset;
  wire [NETS-1:0] latched;
  wire            overlap;
  wire            overlap_n;

  initial begin
    clk = 1'b0;
    #3;
    forever #5 clk = ~clk;
  end

  // CELLS
  // Each net has its own synchronizers, so every net draws its own start values.
  sg13g2_tiehi u_tie (.L_HI(tie_high));

  for (genvar n = 0; n < NETS; n++) begin : g_net
    sg13g2_dfrbpq_1 u_reset_stage1 (.CLK(clk), .D(tie_high), .RESET_B(reset_pin_n), .Q(reset_stage[n]));
    sg13g2_dfrbpq_1 u_reset_stage2 (.CLK(clk), .D(reset_stage[n]), .RESET_B(reset_pin_n), .Q(reset_n[n]));
    sg13g2_dfrbpq_1 u_set_stage1 (.CLK(clk), .D(tie_high), .RESET_B(set_pin_n), .Q(set_stage[n]));
    sg13g2_dfrbpq_1 u_set_stage2 (.CLK(clk), .D(set_stage[n]), .RESET_B(set_pin_n), .Q(set_n[n]));
    sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(gate_enable), .SCE(1'b0), .GCLK(gated_clk[n]));
    sg13g2_sdfrbpq_1 u_gated (.CLK(gated_clk[n]), .D(data), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n[n]),
                              .Q(gated[n]));
    sg13g2_dfrbpq_1 u_stopped (.CLK(stopped_clk), .D(data), .RESET_B(reset_n[n]), .Q(stopped[n]));
    sg13g2_sdfbbp_1 u_preset (.CLK(gated_clk[n]), .D(~data), .SCD(1'b0), .SCE(1'b0), .RESET_B(tie_high),
                              .SET_B(set_n[n]), .Q(preset[n]), .Q_N());
    sg13g2_dlhrq_1 u_latch (.GATE(gate_enable), .D(data), .RESET_B(reset_n[n]), .Q(latched[n]));
  end

  sg13g2_sdfbbp_1 u_overlap (.CLK(stopped_clk), .D(data), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n[0]),
                             .SET_B(overlap_set_n), .Q(overlap), .Q_N(overlap_n));

  // CHECKS
  task automatic expect_bits(input string moment, input string name, input logic [NETS-1:0] value,
                             input logic [NETS-1:0] expected);
    checks++;
    if (value !== expected) begin
      $display("FAIL  %s: %s reads %h, expected %h", moment, name, value, expected);
      failures++;
    end
  endtask

  task automatic expect_all(input string moment, input logic [NETS-1:0] flop, input logic [NETS-1:0] set_flop,
                            input logic [NETS-1:0] latch, input logic overlap_flop);
    expect_bits(moment, "sdfrbpq behind a closed clock gate", gated, flop);
    expect_bits(moment, "dfrbpq on a stopped clock", stopped, flop);
    expect_bits(moment, "sdfbbp with its set held", preset, set_flop);
    expect_bits(moment, "dlhrq with its gate closed", latched, latch);
    expect_bits(moment, "sdfbbp with its set released under a held reset", NETS'(overlap), NETS'(overlap_flop));
  endtask

  // SEQUENCE
  initial begin
    reset_pin_n = 1'b0;
    set_pin_n = 1'b0;
    overlap_set_n = 1'b0;
    gate_enable = 1'b0;
    stopped_clk = 1'b0;
    data = 1'b1;
    failures = 0;
    checks = 0;

    #50;
    overlap_set_n = 1'b1;
    #50;
    expect_all("reset held from time 0", '0, '1, '0, 1'b0);

    @(negedge clk);
    reset_pin_n = 1'b1;
    set_pin_n = 1'b1;
    #100;
    expect_all("released with the clocks stopped", '0, '1, '0, 1'b0);

    // one gated and one stopped clock edge load the data
    @(negedge clk);
    gate_enable = 1'b1;
    stopped_clk = 1'b1;
    @(negedge clk);
    gate_enable = 1'b0;
    stopped_clk = 1'b0;
    #20;
    expect_all("clocked after release", '1, '0, '1, 1'b1);

    @(negedge clk);
    reset_pin_n = 1'b0;
    #20;
    expect_all("reset asserted again", '0, '0, '0, 1'b0);

    if (failures == 0) $display("RESET HOLD BENCH PASS  %0d checks", checks);
    else $display("RESET HOLD BENCH FAIL  %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
