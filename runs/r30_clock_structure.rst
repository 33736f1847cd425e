The clock structure in the build (r30)
======================================

r30 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 9c1f5c0, the first build with the clock
structure of the specification (section Clock tree) in the flow: flow/pre_cts.tcl puts each clock's port registers
on a port branch, the tree builder runs without latency balancing, flow/post_cts.tcl splits long leaves, balances the
port branches, reorders the scan chains along the tree and checks the result. The synthesis, floorplan and placement
are release 1.0's: the placed database gives release 1.0's tree again (498 hold buffers, the figures of r18).

Cause and fix
-------------

The records showed the clock network deciding fallback power: 684 latency padding buffers of the tree builder above
gates that stop in fallback and idle (runs/r21_padding_trial.rst), and the port registers spread over the gated
subtrees, so that only that padding held the port skew budgets. The trial trees of runs/r29_clock_trials.rst found
the structure that keeps the budgets without it. The first run of this build stopped in the tree stage on a script
fault (a name lookup that read bracketed names as glob patterns), fixed in 9c1f5c0 before the run recorded here.

Clock-tree stage
----------------

Both trees are on the same placed database. Power is the estimate of ``scripts/power_figures.py --stage cts``
(typical corner, placement parasitics, typical-only SRAM model, each tree's own simulated activity), and the clock
network split is ``scripts/clock_power.py`` on the same dumps. Skew is the flow's estimate at the slow corner
(largest distance of a port register's arrival from the mean of its clock's port registers).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's tree
     - r30
   * - standard cells, full load
     - 97.603 mW
     - 92.069 mW
   * - standard cells, fallback
     - 58.727 mW (60.2%)
     - 54.257 mW (58.9%)
   * - standard cells, idle
     - 3.882 mW (4.0%)
     - 1.919 mW (2.1%)
   * - clock network and register clock pins, full load / fallback / idle
     - 34.376 / 23.750 / 3.843 mW
     - 28.878 / 19.281 / 1.878 mW
   * - latency padding buffers, full load / fallback
     - 684 ``buf_8``: 5.845 / 4.894 mW
     - 104 ``buf_4``, all on port branches: 0.260 / 0.206 mW
   * - cells above stopped gates that serve only stopped gates, fallback
     - 74 (66 padding): 0.758 mW
     - 54 (51 padding): 0.071 mW
   * - port registers within (``clk_sym``, ``clk_dec``, ``clk_fab``)
     - not measured at this stage
     - 0.185, 0.145, 0.197 ns (bounds 0.5, 0.5, 0.6)
   * - chain ends with the port registers (shift and capture modes)
     - not measured at this stage
     - 0.198, 0.145, 0.197 ns (bound 1.2)
   * - leaves over 250 um
     - not split
     - 68, split by 81 buffers
   * - hold buffers of the tree's repair
     - 498
     - 795
   * - setup after the tree's repair
     - +0.004 ns (r18)
     - +0.034 ns

Where the padding stands: 17 buffers on the ``clk_sym`` port branch, 10 on ``clk_dec`` (4 of them in front of the
copy of stream 1's reader gate, 0.022 mW in fallback, for the ``dec1_ready`` registers) and 77 on ``clk_fab``, most
in front of the register file's gates, whose registers take ``ahb_hwdata``. The flow log names the point of each.

The 54 cells above stopped gates are 51 padding buffers on the port branches (the ``clk_fab`` ones run at the
bus clock's activity, 0.3 uW each in fallback), one buffer of the ``clk_dec`` root tree, one on the copy of the
``clk_dec`` root gate and one gate that timing repair cloned.

Scan reorder: gate changes along the chains fell from 1,414 to 189 and leaf changes from 3,198 to 1,263, while the
scan wire grew from 128,880 to 184,645 um (longest hop 2,537 um). Each chain's ends were chosen as the flops whose
arrival lies nearest the port mean of their clock (0.003 to 0.040 ns away).

Global route
------------

No overflow. Setup read -0.927 ns on 230 endpoints before repair (stream 1's LMS products) and +0.005 ns after it
(26 buffers, 28 cells resized); hold read -0.648 ns on 117 endpoints and +0.100 ns after 134 more hold buffers.

Not yet in this record
----------------------

The routed database, the ECO stage, the sign-off run and the own checks of r30 are recorded below when they end.
