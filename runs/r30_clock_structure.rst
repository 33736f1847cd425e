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

Routing, ECO stage and sign-off
-------------------------------

Detailed routing ended with no violations. Before the ECO stage, on sign-off's extraction, setup read -0.047 ns and
hold +0.022 ns in the flow's timer. The ECO stage buffered 4 clock pins (3 buffers; two are the ``u_bridge_sym``
synchronizer flops on ``clknet_2_0_0_clk_sym``, 0.227 ns at the slow corner), 13 SRAM pins (11 buffers), repaired
setup and added 47 hold buffers (795 + 134 + 47 = 976 hold buffers in the build, against r18's 498 and its ECO's),
and read +0.052 ns setup and +0.067 ns hold after it. Its timer found no parasitics for one gate that repair had
cloned (``clone_1_u_obuf/g_stream[0].u_stream/u_writer/u_gate/u_icg``): the names in the SPEF and the database
escape the brackets differently.

``signoff run`` (with ``--record``, after the pull described below): **SIGNOFF FAIL**, 27 checks passed, slack and
clocks failed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r28)
     - r30
     - target of release 1.1
   * - setup, every mode and corner
     - +0.089 ns
     - -0.1445 ns (func, slow; ``dec1_ready`` to stream 1's reader ``fifo_count[0]``, 2 endpoints)
     - at least +0.05 ns
   * - hold, every mode and corner
     - +0.047 ns
     - +0.067 ns (func, fast)
     - at least +0.03 ns
   * - clock-pin slew at typical
     - 148.69 ps
     - 101.67 ps
     - at most 140 ps
   * - port-register skew, ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (func, slow)
     - 0.425 / 0.433 / 0.197 ns
     - 0.210 / **1.688** / 0.439 ns
     - 0.45 / 0.45 / 0.55 ns
   * - standard cells, full load (``make power``, typical, estimate)
     - 98.007 mW
     - 92.404 mW
     - not above release 1.0's
   * - fallback / full load
     - 60.2%
     - 58.9% (54.463 mW)
     - at most 59.5%
   * - idle / full load
     - 4.1%
     - 2.1% (1.925 mW)
     - at most 15%
   * - flops behind clock gates
     - 98.7%
     - 98.7% (5,493 of 5,568)
     - at least 95%
   * - idle SRAM power
     - leakage only
     - 1.628 uW, the leakage
     - leakage only

Both failures have one cause. Sign-off measures each port register's clock arrival from the mean arrival of every
register of its clock (2.843 ns for the 647 ``clk_dec`` registers at the slow corner), while the tree script
balanced the port registers to their own mean and checked them there (0.145 ns). All 78 ``clk_dec`` port registers
arrive 0.9 to 1.7 ns late: the branch's ``sg13g2_buf_2`` at the clock pin drives 0.26 pF to the branch's tree and
takes 0.98 ns, the next buffer 0.51 ns on the slow edge it gets, and the padding in front of the ungated registers
adds 0.6 ns. Placement estimates at the tree stage had read the branch +0.624 ns late, which the script reported
and left, since padding can only delay. The late capture clock made the repair put hold buffers on the ``dec1_ready``
input path, which then miss setup at the slow corner.

The fix is in the next build (r31): the branch buffer is ``sg13g2_buf_16``, and the script's check measures from the
mean of all registers of the clock, as sign-off does (design review DR-29 is corrected to say so).

How the run was made: the clean checkout of 9c1f5c0 was pulled to 41beee4 during detailed routing. The commits
between them change no input of the flow's results (the tree check's pattern for padding names, the clock power
breakdown, the dump identifier rename of scripts/power_figures.py, tests and documents), and the later stages and
all checks ran from 41beee4. Without the rename the power figures stop on this netlist (OpenSTA issue 360).
