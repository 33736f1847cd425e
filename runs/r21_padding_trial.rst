Latency padding trial at the clock tree
=======================================

The clock tree of r18 carries 684 delay buffers (``delaybuf_*``, all ``sg13g2_buf_8``) that the tree builder adds to
balance the gated subtrees and the SRAMs' clock insertion against the register trees. By the breakdown in
runs/r17_fallback_power.rst they take about 3.7 mW in every active mode, so taking them out would lower full load and
fallback alike and bring the fallback ratio to about 58.5%. We tried three ways of removing or shrinking them, each on
a copy of r18's placed database (``3_place.odb``) with the flow's clock tree stage and its post-tree repair
(``flow/post_cts.tcl``), and compared the result with r18's own tree stage.

What was run
------------

- ``-delay_buffer_derate 0`` added to the tree builder's arguments. It changed nothing: the same 684 delay buffers, and
  a database identical to r18's (the same SHA-1).
- ``-no_insertion_delay``, which turns the builder's latency balancing off. No delay buffers were added.
- The tree as built, with the 684 delay buffers resized to ``sg13g2_buf_2`` (and, in a second copy, ``sg13g2_buf_1``)
  before the repair. Both copies were stopped in hold repair, at -0.699 ns after 1,310 iterations and 489 buffers
  (``buf_2``) and at -1.515 ns after 500 iterations (``buf_1``), against 498 hold buffers and +0.101 ns for the
  whole repair of r18. The smaller cells lengthen the padded branches, so the balance is lost.

Port registers without the padding
----------------------------------

The port skew limit binds the registers that take data from or give data to a port: their clock arrival may lie at
most 0.5 ns (clk_sym, clk_dec) or 0.6 ns (clk_fab) from their mean in the func mode. We measured the spread (latest
less earliest arrival) of those registers at the slow corner with placement parasitics, on both trees after repair.
Half the spread is a lower bound on the largest distance from the mean.

.. list-table::
   :header-rows: 1

   * - clock (port registers)
     - r18 tree
     - ``-no_insertion_delay``
   * - clk_sym (43)
     - 0.700 ns
     - 0.821 ns
   * - clk_dec (80)
     - 0.681 ns
     - 1.233 ns
   * - clk_fab (364)
     - 0.666 ns
     - 1.548 ns
   * - setup WNS after the tree's repair (flow)
     - +0.004 ns
     - +0.117 ns
   * - hold buffers of the tree's repair
     - 498
     - 233

Without the padding the clk_dec port registers lie at least 0.62 ns and the clk_fab ones at least 0.77 ns from their
mean, beyond both limits. r18's sign-off measured 0.416 ns and 0.193 ns on the routed tree. The padding is therefore
what holds the port budgets, and it stays. Setup and hold became easier without it, so its cost is power only.

Not run: the trees of this trial were not routed, no power was simulated on them, and the sign-off command's own
port skew measure was not applied to them. The fallback figure of r18 (60.2%) stands.
