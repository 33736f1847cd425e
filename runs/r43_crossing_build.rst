New layout for the crossing fix (r43)
=====================================

r43 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 833d94a with build/ empty, started at 04:52 on
six flow threads. It lays out the RTL of f6e8a96 and 833d94a, the first RTL change since 183a0e8. This record was
written while detailed routing was in its antenna rounds; the stages after it had not run, and the stop ended the run.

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

Flow so far
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - r40, same stage
   * - synthesis
     - 04:57
     -
   * - floorplan, grid
     - 05:00
     -
   * - placement
     - 05:34 (34 minutes)
     - 13 minutes
   * - clock tree
     - 06:06 (32 minutes)
     - 14 minutes
   * - global route
     - 06:54 (48 minutes)
     - 16 minutes
   * - detailed route, first pass
     - 08:05 (70 minutes, 0 violations)
     - 54 minutes with its antenna rounds

Synthesis gives 137,332 logic cells without buffers in the plan's summary, and the plan keeps release 1.1's outline of 2,532.96 x 1,697.22 um at 52.9% starting utilization. The clock tree's repair leaves setup at
+0.027 ns and inserts 892 hold buffers. Global route has no overflow (Metal2 51.7%, Metal3 53.0%), and its repair leaves
+0.003 ns setup on the flow's scaled estimates and +0.102 ns hold with the flow's 0.1 ns margin.

Detailed routing reached 0 violations in 70 minutes. Its antenna rounds found 20, 2 and then 1 violation, and each
round routes again; at 09:08 it was still at one violation.

Placement, the clock tree and global route took two to three times as long as in r40, and the first detailed route 1.3
times as long. Pin access alone took 680 s of global route. The machine of
this run differs from that of r40 (Debian 13.6, AMD EPYC at 2.0 GHz, 15 cores), and at that pace the whole
``make signoff`` needs about six to eight hours, more than this session had left.

Not yet run
-----------

Detailed routing, fill, the ECO stage, finishing, sign-off, the views, the own checks (the gate-level BIST runs with
good and faulty memories among them) and the drop maps. The equivalence and crossings checks of the new netlist run
inside sign-off.

To go on from the last finished stage in a new checkout, with build/ linked to this run's folder, ``python3
scripts/resume_build.py --commit 833d94a`` first holds the flow's inputs (rtl, flow, constraints and the two scripts
that the flow runs) to those of 833d94a and then moves every file of build/flow to the present in its old order, since
make decides by time stamps. ``make signoff SIGNOFF_ARGS=--record`` then starts at the first stage without a database.
The Makefile's flow recipes are not compared by the script; they are the same in 833d94a and cbcf58b.
