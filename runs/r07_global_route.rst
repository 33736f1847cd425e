Global route
============

The clock-tree database of r06 was globally routed (``5_1_grt``) with signals on Metal2 to Metal5, the layer
adjustment of 0.3 and the tracks on the cell grid. The stage repaired timing again on global-route parasitics::

    final |      48 |     411 |      261 |      0 |   194 |    +0.1% |   -0.041 |      -24.3 |       -0.0 |      1
    [INFO RSZ-0032] Inserted 67 hold buffers.
    [INFO GRT-0012] Found 0 antenna violations.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          656215        265935           40.53%             0 /  0 /  0
    Metal3          741792        362970           48.93%             0 /  0 /  0
    Metal4          657749         47531            7.23%             0 /  0 /  0
    Metal5          653334         71650           10.97%             0 /  0 /  0
    Total          2709090        748086           27.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 7450812 um

Timing from ``flow/report_timing.tcl`` on ``5_1_grt.odb`` with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - setup worst (ns), slow
     - setup total (ns)
     - failing endpoints
     - hold worst (ns), fast
   * - clk_sym
     - -0.16
     - -2.71
     - 57 of 13,969
     - 0.04
   * - clk_dec
     - 0.08
     - 0
     - 0 of 1,706
     - 0.05
   * - clk_fab
     - 0.46
     - 0
     - 0 of 1,475
     - 0.05

The failing ``clk_sym`` endpoints are the phase detectors' ``pe`` registers, from the slicer decisions
(``g_stream[0].u_slicer/d_im[1]`` to ``g_stream[0].u_phase_detector/pe[1]``, -0.16 ns). The two small products,
their difference, the shift by the QAM order and the saturation share edge 8, and the repair has run out of moves
there. The loop has one spare edge in its budget of 14, so the fix belongs to the RTL.

Electrical faults are left after the repair: 33 slew faults, among them the data inputs of ``u_cap1`` (1.66 ns
against the SRAM's 0.6 ns, so the capture data cross the column on a long weak net) and nets of ``u_mbist/u_portb``
(up to 3.5 ns against 2.51 ns), and fanout faults up to 22 on buffer trees. Routing has 28 % of its tracks in use
and no overflow, so the outline leaves room for the cells that fixing them will add.

Not run: detailed routing, extraction, sign-off timing in the three modes, power and IR drop.
