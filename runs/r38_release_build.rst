Release build with stream 1's subtree stopping whole (r38, not signed off)
=========================================================================

r38 is ``make route`` on a clean checkout of commit d8b2a84, with build/ empty at the start, followed by the ECO
stage in the same checkout, brought forward to the commits named below. The commits after d8b2a84 change only the ECO
stage and its helpers (flow/eco.tcl, flow/clock_fallback.tcl, flow/input_reference.tcl,
scripts/spef_without_nets.py), the Makefile's ECO dependencies and own-check targets, a test script and documents, so
synthesis to routing ran on the inputs of every one of them.

Synthesis to routing
--------------------

Synthesis to routing took 87 minutes. Every stage hash that the flow prints equals r36's except that of global
routing (5_1_grt); detailed routing (5_2_route) and 5_3_fillcell came out with r36's hashes, so the routed database
is r36's, which r37 used.

ECO runs
--------

**First run, commit e6e323a** (``make signoff SIGNOFF_ARGS=--record``). The first bracket of incremental global
routing repeated the third run of r37: padding ``clk_sym`` 2, ``clk_dec`` 10, ``clk_fab`` 48, hold repair to
+0.100 ns with 21 buffers, 0 router violations after two antenna rounds. On the stage's extraction after routing
``B_DOUT[9]`` of ``u_obuf_s0_b1`` was again the one SRAM pin over 93% of its limit, and the second bracket stopped at
its first ``insert_buffer`` with EST-0104 (inconsistent parasitics state). The stage writes no database on an error,
so the run was lost. Commit e887441 estimates every net and reads the extracted parasitics again at the start of
the second bracket, as the first bracket does after its clock edits, and writes the database after the first bracket
(5_route_eco_first.odb), so that a later failure can be looked at.

SECOND_RUN
