Clock tree and first timing repair
==================================

The placed database of r05, rebuilt with the chain-end and supply fixes, was taken through clock tree synthesis.
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100`` kept the tree within the kit's fanout limit, and the tree
took 43 s. ``flow/post_cts.tcl`` then read the SDC again with ``clock_tree_built`` set, so that the port delays
count from the mean register arrival, and ran ``repair_timing`` for setup and hold::

    final |      52 |     421 |      190 |      0 |   113 |    +0.1% |   -0.205 |      -24.9 |       -0.8 |      4
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 585 hold buffers.

Most of the 7 ns lost at placement was in the weak fanout trees that ``repair_design`` had built, and upsizing
removed it. Timing from ``flow/report_timing.tcl`` on ``4_cts.odb`` (propagated clocks, placement parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - setup worst (ns), slow
     - setup total (ns)
     - failing endpoints
     - hold worst (ns), fast
   * - clk_sym
     - -0.22
     - -1.88
     - 26 of 13,969
     - 0.05
   * - clk_dec
     - 0.09
     - 0
     - 0 of 1,706
     - 0.05
   * - clk_fab
     - 0.69
     - 0
     - 0 of 1,475
     - 0.05

The worst ``clk_sym`` path runs from ``g_stream[0].u_slicer/d_re[3]`` to ``g_stream[0].u_phase_detector/pe[4]``
(edge 7 to edge 8: two small products, their difference, the shift by the QAM order and the saturation). The
``clk_fab`` worst path is ``u_ahb_slave/bridge_addr[3]`` to ``ahb_hrdata[31]``, and the ``clk_dec`` one is
``dec1_ready`` into the reader's ``fifo_count``.

The tree is deep. The ungated port registers are balanced to the gated leaves, which sit behind the root gate, a
unit gate and a register-level gate::

    Clock clk_sym
       4.93 source latency u_datapath/u_input/in_valid$_DFF_PN0_/CLK ^
      -0.80 target latency u_clock_control/u_root_gate_sym/u_icg/CLK ^
       4.41 setup skew

So the enable of each root gate has about 4.1 ns less than a period (``clk_sym``; 2.4 ns for ``clk_dec`` and
``clk_fab``), and the insertion delay of 4.5 ns at the slow corner carries the 5 % derate on both edges.

Not checked here: timing with routed parasitics, port skew and clock slew as sign-off judges them, and the
test modes.
