First placement of the RTL
==========================

The RTL was taken through floorplan, grid, global placement with scan stitching, port buffering, ``repair_design``
and detailed placement (``make place``). Timing is read from ``flow/report_timing.tcl`` on ``3_place.odb``, with the
flow SDC (``scan_en`` free), placement parasitics, ideal clocks, scan flops and all clock gates in the netlist, and
no timing repair yet: the flow repairs setup and hold after the clock tree.

Outline and cells
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (um)
     - 2,524.32 x 1,689.66
   * - utilization after floorplan, scan flops, repair_design
     - 53 %, 55 %, 57 %
   * - standard-cell area after repair_design (um2)
     - 1,583,425
   * - scan flops and chains
     - 5,547 in 6 x 739 to 741 (clk_sym), 639 (clk_dec), 464 (clk_fab)
   * - buffers from repair_design
     - 7,535 in 1,639 nets (360 slew, 1,454 fanout, 33 capacitance faults found)

Timing at the slow corner
-------------------------

::

    SLACK slow max  clk_sym  worst    -7.26 total  -1250.660 failing    515 of  13974
    SLACK slow max  clk_dec  worst    -3.78 total     -3.860 failing      2 of   1707
    SLACK slow max  clk_fab  worst     0.98 total      0.000 failing      0 of   1476
    SLACK fast min  clk_sym  worst    -0.15 total    -13.500 failing    161 of  13520
    SLACK fast min  clk_dec  worst    -0.11 total     -0.460 failing     11 of   1661
    clk_sym period_min = 16.78 fmax = 59.59

.. list-table::
   :header-rows: 1

   * - clock
     - worst path
     - slack (ns)
   * - clk_sym
     - ``g_stream_valid[0].held[8]`` to ``u_error_map/g_stream[0].u_column/product[29]``
     - -7.26
   * - clk_dec
     - ``scan_in[6]`` to ``u_reader/bank_last[3]`` (crossing bound of 8 ns after a 10 ns input delay)
     - -3.78
   * - clk_dec, register paths
     - ``dec0_ready`` to ``u_reader/fifo_count[2]``
     - -0.08
   * - clk_fab
     - ``u_ahb_slave/bridge_addr[3]`` to ``ahb_hrdata[14]``
     - 0.98
   * - reset recovery
     - ``u_reset_sync_sym/stage2`` to ``u_equalizer_row/wr_xi[24]``
     - 2.33

The worst ``clk_sym`` path spends 10.5 ns in chains of ``sg13g2_buf_1`` that ``repair_design`` built for the stream
enable, which gates the phase error into all 256 partial products of the 16 x 16 map product, and 5.6 ns in the
product itself. Upsizing after the tree will take most of the buffer time, but the product and its enable in one
cycle leave little margin at 9.524 ns.

The ``clk_dec`` worst path is an artefact of the flow's free ``scan_en``: ``scan_in[6]`` reaches the first scan
input of chain 6 with the 10 ns port budget against ``clk_fab`` and then meets the 8 ns crossing bound. In the
functional mode ``scan_en`` is 0 and the path does not exist. ``flow/scan_free.tcl`` now cuts setup from the scan
inputs in the flow, and keeps their hold.

Congestion
----------

A trial global route on the placed cells (no clock tree) found no overflow::

    Metal2          656215        253503           38.63%             0 /  0 /  0
    Metal3          741792        343493           46.31%             0 /  0 /  0
    Metal4          657749         33949            5.16%             0 /  0 /  0
    Metal5          653334         54282            8.31%             0 /  0 /  0
    Total          2709090        685227           25.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6864523 um

Faults found in this run
------------------------

- ``scripts/check_floorplan.py`` found chain 6 ending on ``u_mbist/u_request/u_sync_request/stage1``. The stitch
  hook now swaps such a flop with the one before it, so the chain ends on the second stage.
- The same check found 448 cells added after the grid (port buffers) with unconnected supply pins. The stitch hook
  and the detailed-placement and global-route hooks now run ``global_connect``.

Both fixes were made after this run, so the database was rebuilt from global placement.
