Trial clock trees of the clock structure
========================================

Release 1.0 (r28) misses the fallback power target: 60.2% of full load against at most 60% (estimate, typical-only
SRAM model). Its clock tree is the tree builder's own, with 684 ``sg13g2_buf_8`` latency padding buffers, and the
clock structure of the specification (section Clock tree) was never built. These runs built that structure with
flow/clock_tree.tcl on copies of release 1.0's placed database (``3_place.odb``, identical to r18's and r28's) and
judged each tree at the clock-tree stage, the first one at global route too. None of them was routed.

Figures are placement estimates of the flow (slow and fast corners for timing) and, for power, the estimate of
``scripts/power_figures.py --stage cts`` with the activity simulated on each tree's own netlist (typical corner,
typical-only SRAM model). The trial databases and logs were not kept; the figures below are those the runs printed.

Power budget before the trees
-----------------------------

The clock network breakdown of release 1.0's tree at the clock-tree stage (``scripts/clock_power.py`` on the tree
stage of r30 with release 1.0's flow, which repeats r18's tree: 498 hold buffers) gives where a saving can come from:

.. list-table::
   :header-rows: 1

   * - part of release 1.0's clock network
     - full load mW
     - fallback mW
     - idle mW
   * - padding between the root gates and the gates below (247 buffers)
     - 2.548
     - 2.536
     - 0.298
   * - padding below the gates (222 buffers)
     - 1.263
     - 0.324
     - 0.000
   * - padding beside the root gates, on the port registers' side (215 buffers)
     - 2.034
     - 2.034
     - 2.034
   * - cells above stopped gates that serve only stopped gates (74 cells, 66 of them padding)
     - 0.764
     - 0.758
     -
   * - standard cells in all
     - 97.603
     - 58.727 (60.2%)
     - 3.882 (4.0%)

- Saving in every active mode: the padding above and below the gates, 3.81 mW at full load and 2.86 mW in fallback.
  It includes most of the 0.76 mW above stream 1's stopped gates.
- Port side: the 215 padding buffers beside the root gates run in every mode, idle included. The structure replaces
  them by padding on the port branches only, where the budget of each buffer can be named.
- Cost of the structure: the port branch buffers and gate copies, which run in fallback, and buffers that split long
  leaves. Their cost was not estimated before the first tree; the trees below measure it.
- With the port side kept as it is, taking the other padding out gives 93.79 and 55.87 mW, 59.6%; with the port side
  at a tenth of its padding, about 58.8% before the added cost. That margin over the 59.5% target is small, so the
  trees were judged by their measured power, not by the budget.

Trees
-----

.. list-table::
   :header-rows: 1

   * - tree
     - what changed
     - result at the clock-tree stage
   * - release 1.0 (r18's tree)
     - tree builder's balancing, 684 padding buffers
     - setup +0.004 ns after repair, 498 hold buffers; 97.603 / 58.727 mW (60.2%)
   * - first
     - port branches with copies of the gates in front of port registers, clock gates that capture an input counted
       as port registers, leaves over 250 um split (80 group buffers), the tree builder's balancing off
     - setup +0.033 ns, hold +0.101 ns with 925 hold buffers; 91.78 / 54.08 mW (58.9%), idle 2.1%, 98.7% of flops
       gated. At global route: no overflow, setup -0.239 ns (8 endpoints, stream 1's equalizer output ``y_re``), hold
       -0.187 ns left on the ``dec0_ready`` input path of stream 0's reader
   * - second
     - port registers counted as sign-off counts them, flops only (42, 78 and 412)
     - port registers within 0.189, 0.142 and 0.368 ns of their mean (``clk_sym``, ``clk_dec``, ``clk_fab``), setup
       +0.033 ns, 994 hold buffers. Not taken further: in the test modes the chain ends lay up to 2.47 ns from the port
       mean
   * - third
     - scan chain ends added to the port registers of their clock, so placed on the port branches (13 gate copies
       and 57 padding buffers on ``clk_sym``)
     - branch wires across the die; a chain end on ``clk_sym`` read 0.66 ns from the mean after placement, against
       0.5 ns. 914 hold buffers, setup +0.001 ns. Stopped
   * - fourth (r30)
     - port branches as in the second tree; chain ends chosen after the tree as the flops whose arrival lies nearest
       the port mean; the tree is not changed for them
     - see runs/r30_clock_structure.rst

Findings
--------

- Taking the tree builder's padding out and putting the port registers on their own branch brought fallback to
  58.9% in the first tree, against 60.2% on the same placement with release 1.0's tree.
- Counting clock gates as port registers put most gates on the port branch; sign-off counts flops only, and so does
  the script since the second tree (design review DR-24).
- Putting chain ends on the port branch costs long branch wires; choosing the ends by arrival costs nothing
  (design review DR-25).
- The hold repair after the tree nearly doubles (498 to 914 to 994 buffers), because registers in different gated
  subtrees are no longer balanced to each other.
