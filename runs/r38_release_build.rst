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

**Second run, commit e887441** (``make final`` in the same checkout, 02:02 to 03:17). The first bracket gave the
same padding, hold repair and routing as the first run. The second bracket buffered ``B_DOUT[9]`` of ``u_obuf_s0_b1``
(one buffer and its diode) and routed the two changed nets again: 7, 1 and 0 router violations in three passes. On
the stage's extraction after both brackets: setup +0.097 ns, hold +0.040 ns, no slew or capacitance violator, 0 router
violations, 151,112 nets wired and extracted; port registers of ``clk_sym``, ``clk_dec`` and ``clk_fab`` at most 0.192,
0.441 and 0.223 ns from the mean of their clock (clock-tree check passed); the fallback check traced 1,968 clock
buffers and found none serving only gates that stop in fallback. The finishing report's timing with sign-off's
extraction scaling read setup +0.009 ns and hold +0.040 ns (r36: +0.013 and +0.079 ns; sign-off then read +0.085 and
+0.079 ns).

``signoff run signoff/bharani.toml --only clocks,slack,electrical --out build/signoff/r38-partial`` on this build
(SIGNOFF PARTIAL, since the other checks were not run): electrical **passed** (28 of 28; the buffered ``B_DOUT[9]``
no longer over its limit), clocks **passed** (33 of 33: port-register skew at the slow corner 0.183 / 0.420 / 0.212 ns,
worst clock-pin slew 105.18 ps at typical), slack **passed** (51 of 51) with setup **+0.009 ns**, ``dec1_ready`` to
stream 1's reader ``fifo_count[1]`` (func, slow; typical +1.146, fast +1.793 ns), and hold +0.040 ns,
``u_clock_control/dec_wake_q`` to the ``GATE`` of the ``clk_dec`` root gate's copy (func, fast). The setup figure
passes sign-off but misses release 1.1's target of +0.05 ns; the stage's own extraction had read +0.097 ns as its
worst setup.

Cause
-----

Read afterwards from the stage's log and sign-off's reports of this run. The stage's report after routing times the
same path with the same cell delays and clock arrivals as sign-off (launch reference 2.522 ns, capture 2.696 ns at
the slow corner), but without the capture clock's uncertainty: +0.249 ns there against +0.009 ns at sign-off, 0.240 ns
apart, which is ``clk_dec``'s setup uncertainty. ``fifo_count[1]`` sits below the four new padding buffers under the
copy of stream 1's reader gate, and the stage gives each register below new padding a hold uncertainty of its own
(``set_clock_uncertainty -hold`` on the clock pin). In the timer an uncertainty on a pin replaces its clock's for both
checks, so those 468 registers were timed with no setup uncertainty at all; a one-register test design showed it (slack
+6.65 ns with the clock's uncertainty, +6.89 ns once the pin got a hold uncertainty alone, +6.65 ns again once it got
the setup one too). Hold repair, which weighs the setup slack of a path before it puts a delay cell on it,
saw 0.240 ns more of it there than there was, and had put two delay cells on the path from ``dec1_ready``, ``hold27207`` and ``hold27202`` (0.712 and 0.664 ns at the slow corner), although sign-off's worst
hold path into ``fifo_count[1]`` then has +0.593 ns at the fast corner. r36 had the same fault; there its stream 1
reader registers lay under two padding buffers above the gate copy, and its worst setup path came out at +0.085 ns.
Commit dbf48c9 gives those pins their clock's setup uncertainty back, read from the constraints that the session
holds (r39).

The full ``make signoff`` of this build, the power figures, the clock-power breakdown, the release run and the tag
were not run on this build; r39 ran them on the same routed database with the ECO stage of dbf48c9
(runs/r39_release_build.rst).
