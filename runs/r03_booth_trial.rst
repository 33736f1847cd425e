Booth multipliers in synthesis
==============================

The products set both the size and the worst paths (r02), so we tried Yosys's Booth mapping of the multipliers
(``SYNTH_ARGS = -noabc -booth``) on the same RTL, with every other setting unchanged, and took the trial through
placement in a side build with its own outline (53 % of its own synthesized area).

.. list-table::
   :header-rows: 1

   * - figure
     - flow settings (r05)
     - with ``-booth``
   * - logic cells, buffers aside
     - 134,644
     - 110,306
   * - standard-cell area at synthesis (um2)
     - 1,431,886
     - 1,223,789
   * - die (um)
     - 2,524.32 x 1,689.66
     - 2,403.36 x 1,610.28
   * - clk_sym worst slack at placement (ns)
     - -7.26
     - -9.43
   * - clk_sym total negative slack (ns)
     - -1,250.7
     - -2,169.6
   * - failing clk_sym endpoints
     - 515
     - 866
   * - clk_fab worst slack (ns)
     - 0.98
     - -0.42
   * - clk_sym minimum period (ns)
     - 16.78
     - 18.96

The worst trial path runs from ``u_commit_sym/cfg[318]`` (a map coefficient) into
``u_error_map/g_stream[0].u_column/product[91]``: the Booth encoders put the coefficient's fanout and the
recoding in front of the adder tree. Area falls by 15 %, but every timing figure is worse at placement, before any
repair. We keep the flow's settings. Both builds are unrepaired at this stage, so the comparison should be repeated
after ``repair_timing`` if area becomes the binding limit.
