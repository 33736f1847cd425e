Global route of the rebuilt design
==================================

The clock-tree database of r10 was globally routed (``5_1_grt``) with the settings of r07. Routing has room and no
overflow, and antenna repair converged::

    Metal2          658799        268286           40.72%             0 /  0 /  0
    Metal3          746492        365451           48.96%             0 /  0 /  0
    Metal4          661086         49555            7.50%             0 /  0 /  0
    Metal5          658339         71629           10.88%             0 /  0 /  0
    Total          2724716        754921           27.71%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.

The repair on global-route parasitics started from -2.37 ns and stopped at -0.52 ns after about 1,000 moves::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.370 |      -85.0 |     -266.6 |    577 | u_datapath/g_stream\[0\].u_phase_detector/pe\[0\]$_DFF_PN0_/D
    final |      18 |     667 |      344 |      0 |   503 |    +0.2% |   -0.523 |      -28.9 |      -16.7 |    125 | u_datapath/u_lms/g_engine\[0\].u_engine/gradient_re\[21\]$_DFF_PN0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Timing from ``flow/report_timing.tcl`` on ``5_1_grt.odb`` with global-route parasitics::

    SLACK slow max  clk_sym  worst    -0.58 total    -18.900 failing    121 of  13992
    SLACK slow max  clk_dec  worst    -0.26 total     -0.840 failing      5 of   1706
    SLACK slow max  clk_fab  worst    -0.21 total     -0.690 failing      4 of   1475
    SLACK fast min  clk_sym  worst     0.03 total      0.000 failing      0 of  13544

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (RTL before 9af7f85)
     - r11
   * - clk_sym worst / total (ns)
     - -0.16 / -2.71
     - -0.58 / -18.90
   * - clk_sym failing endpoints
     - 57
     - 121
   * - clk_dec, clk_fab worst (ns)
     - +0.08, +0.46
     - -0.26, -0.21
   * - overflow
     - 0
     - 0
   * - design area with SRAMs (um2), utilization
     - not recorded
     - 2,520,748, 60 %

The worst ``clk_sym`` paths have moved from the phase detectors to the LMS engine. They start at
``u_commit_sym/cfg[318]``, which is ``stream_en[0]`` of the active configuration, pass the row select of the
operand isolation that r10 added in front of the engine's multiplier, and fan out through a buffer tree to every
partial product before ending at ``gradient_re``. The enable is static between commits, but the path is real in
the cycle after an activation, so the fix belongs to the RTL: register the engine's operand enable beside the
engine, one cycle ahead of its use.
The ``clk_dec`` misses are inside the BIST port-B pass (``u_mbist/u_portb/pass_phase`` to ``result``) and
the ``clk_fab`` ones are the bus read mux to ``ahb_hrdata`` and a bridge crossing bound, both new with the larger
netlist.

Setup reads worse at global route than after the tree on this kit, and detailed routing and extraction were not
run, so these figures decide the next RTL and flow changes rather than the sign-off margin. The layout and
congestion pictures of the README were drawn from this database (``make pictures``).
