New layout for the crossing fix (r43)
=====================================

r43 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 833d94a with build/ empty, on six flow threads. It
lays out the RTL of f6e8a96 and 833d94a, the first RTL change since 183a0e8. It ran in two parts: synthesis to the
antenna rounds of detailed routing, and, after a stop ended that run, detailed routing to sign-off in a second clean
checkout (57e0d5c) on the same build folder. This record was written while the last own checks were still running;
what had not ended is said so.

Cause and fix
-------------

A 1 ns symbol reset in the last ``clk_fab`` cycles before ``bist_done`` rose ended a failing BIST run as a pass:
``bist_done`` 1, ``bist_fail`` 0, ``BIST_RESULT`` 0. The symbol reset cleared the fail bits and the symbol side's
acknowledge at once, but the acknowledge takes two ``clk_fab`` flops to fall on the fabric side, which in those cycles
still took the cleared bits as the result. The interrupt report and both directions of the bridge had the same
pattern, held words that a reset of the sending side cleared while the receiver could still see the synchronized
request or acknowledge. In f6e8a96 those words have no reset and change only when a new word is sent.

Working out the interface specification's latency figures on that RTL showed a second fault in the report crossing.
A symbol reset of a few ns within about 25 ns of a report cut the request short, the fabric side could merge it with
the first report after the reset, and the lock bits then stayed at 11. In 833d94a the report's acknowledge
synchronizer resets to 1 and the first report after either reset is sent twice.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - before the change
     - after
   * - ``make bist-reset`` (116 trials, 1 ns pulse 200 ns before to 40 ns after the rise of ``bist_done``)
     - 32 trials done with the fail bits lost (5 to 40 ns before the rise)
     - pass, 116 of 116
   * - ``make irq-reset`` (20,328 trials, 1 to 10 ns pulses 0 to 60 ns after a report)
     - lock copy at 11 in 260 trials
     - lock copy at 00 within 9 ``clk_sym`` and 12 ``clk_fab`` cycles in every trial; 295 early events lost or taken
       twice, a listed miss
   * - full-chip scratch run, 1 ns pulses while the host polls
     - 13 of 300 trials left the lock bits at 11
     - 0 of 300
   * - sign-off's function checks (``make function``)
     - pass; mutants 26 of 30 and 15 of 20
     - pass with the interrupt latency bench; mutants 26 of 30 and 16 of 20 (25 of 30 without it)

The locked testbench passes its ten runs on both, as do ``make reset-x``, ``make review-cases`` and ``make
stream-off``. The full-chip scratch runs are not kept in the repository.

The checkout was brought forward to cbcf58b during placement. The commits between add tests, documents, the extra
bench and two crossing entries of the sign-off configuration, and Makefile targets outside the flow; no input of the
flow changed.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - r40, same stage
   * - synthesis, floorplan, grid
     - 8 minutes
     -
   * - placement
     - 34 minutes
     - 13 minutes
   * - clock tree
     - 32 minutes
     - 14 minutes
   * - global route
     - 48 minutes
     - 16 minutes
   * - detailed route with antenna rounds, fill
     - 160 minutes
     - 54 minutes
   * - ECO stage (5_4_eco)
     - 56 minutes
     - 58 minutes
   * - finishing, final report
     - 14 minutes
     - 9 minutes
   * - sign-off command
     - 52 minutes
     -

Synthesis gives 144,848 cells, 137,281 logic cells without buffers, and the plan keeps release 1.1's outline of
2,532.96 x 1,697.22 um at 52.9% starting utilization. The clock tree's repair leaves setup at +0.027 ns and inserts
892 hold buffers. Global route has no overflow (Metal2 51.7%, Metal3 53.0%), and its repair leaves +0.003 ns setup on
the flow's scaled estimates and +0.102 ns hold with the flow's 0.1 ns margin.

The first run stopped in the third antenna round of detailed routing. The second part began with
``scripts/resume_build.py --commit 833d94a``, which found the flow's inputs of 57e0d5c equal to those of 833d94a and
moved the build's files to the present in their old order, and then ``make signoff SIGNOFF_ARGS=--record``, which
started again at detailed routing. Its first pass reached 0 violations after about 60 minutes, as in the first part,
and the antenna rounds found 20, 2, 1 and then 0 violations. The ECO stage then reports:

::

    ECO clock pins over 0.18 ns (0.23 ns at port registers) at the slow corner: 7; buffers inserted: 5
    ECO SRAM pins over their limits after repair_design: 16; buffers inserted: 11
    ECO cells new, resized or moved: 165; nets changed: 297; wires destroyed: 136
    ECO kept wiring changed by the router: 581 nets; antenna rounds: 1
    ECO after slew violators 0, capacitance violators 0
    ECO routing check: 0 nets without wiring, 0 router violations, 150183 nets wired and 150183 extracted

with worst slack +0.311 ns setup and +0.018 ns hold on its own extraction. Placement, the clock tree and global route
took two to three times as long as in r40, and detailed route about three times, on a different machine (Debian 13.6,
AMD EPYC at 2.0 GHz, 15 cores). The ECO stage took the same time as in r40.

Sign-off
--------

``signoff run`` gives **SIGNOFF PASS**, 30 checks passed, frozen, rebuilt, levels and record not applicable, equivalence
and crossings of the new netlist among them. ``--record`` wrote runs/signoff.csv again:

.. list-table::
   :header-rows: 1

   * - figure
     - r42, release 1.1's RTL
     - r43
   * - setup_slack_ns
     - 0.097
     - 0.319
   * - hold_slack_ns
     - 0.042
     - 0.048
   * - power_mw
     - 105.14
     - 104.77
   * - synth_cells
     - 144,864
     - 144,848
   * - cell_area_um2
     - 1,687,278
     - 1,679,826
   * - wire_length_um
     - 5,223,910
     - 5,235,777
   * - timed_endpoints
     - 53,115
     - 53,038
   * - excepted_endpoints
     - 72,366
     - 72,346

The worst setup path now starts at ``dec0_ready`` and ends at stream 0's reader gate (+0.320 ns, func, slow), and the
worst hold path is stream 1's reader FIFO to its data register (+0.048 ns, func, fast). Static IR drop at the full-load window's power is 0.67%
on VDD (8.03 mV) and 0.75% on VSS (9.05 mV) against 1.6%; r41 read 0.624% and 0.664% on release 1.1's RTL. Clock-pin
slew at typical is 100.3 ps worst and the worst port-register skew 0.437 ns. Power figures rest on the SRAMs'
typical-only Liberty and are estimates.

Own checks
----------

Passed when this record was written: eco-extraction-check, check-floorplan-final (158 of 158), clock-tree-check and
clock-tree-bad, clock-fallback-check (2,008 clock buffers traced, none serving only gates that stop in fallback) and
clock-fallback-bad, scan-follow-bad, scan-shift (8 of 8 chains), reset-x (15 outputs known at 8 snapshots and 3,786
edges), bist-gates with good memories (``bist_done`` rose 5 times, ``bist_fail`` never) and with the port-B fault
(``bist_fail`` rose with each of the 5 runs), stream-off-gates with good memories (32 checks), the views and
views-check (37 of 37). scan-enable-timing, run beside the make from the same views into a folder of its own, passed
in both test modes at every corner, worst setup +16.03 ns and worst hold +0.504 ns. views-ports, run the same way,
found the models in agreement with flat timing in 9 of 9 corners and modes.

``make power`` passed: full load 92.272 mW of standard-cell power, idle 2.2% and fallback 58.9% of it, 5,494 of
5,569 flops behind clock gates (98.7%) and idle SRAM power 1.628 uW, the SRAMs' leakage (estimates; r39: 92.502 mW,
2.2%, 59.0%).

Still running when this record was written, and so not counted here: stream-off-gates with the faulty memory,
chip-timing and chip-timing-bad. The README's rows for them keep r39's or r41's figures and say so.

The layout picture and the drop maps in doc/images are of r43.

Not checked
-----------

No release run (``signoff run --release``) was made on r43, and no tag was set. By the locked testbench alone the
mutants check catches 25 of 30, below the bar of 26, so a release run would fail it (README, known misses).
