`timescale 1ns/1ps
// Top-level testbench with its BIST outputs watched, for runs on a gate netlist.
module bist_probe;

  bharani_tb bench ();

  // Rises before the fabric reset has acted are start-state noise and are not reported.
  always @(posedge bench.bist_fail) begin
    if (bench.rst_fab_n === 1'b1) $display("PROBE bist_fail rose at %0t", $time);
  end

  always @(posedge bench.bist_done) begin
    if (bench.rst_fab_n === 1'b1) $display("PROBE bist_done rose at %0t", $time);
  end

endmodule
