Smaller synthesis: Booth products with the default ABC script
=============================================================

The logic cell count of r02 (134,644) is above the 96,000 that sign-off's size check allows for the locked 64,000
cells, so we tried the two synthesis settings that cut cells most, together: Booth products
(``SYNTH_ARGS = -noabc -booth``) and ABC's default script (``ABC_AREA = 0``). The RTL and every other setting were
those of r06. The trial was built in its own folder and taken through placement into the clock tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - flow settings (r02, r06)
     - Booth and default script
   * - logic cells, buffers aside
     - 134,644
     - 98,818
   * - ABC buffers removed at the floorplan
     - 7,186
     - 16,703
   * - standard-cell area at synthesis (um2)
     - 1,431,886
     - 1,235,964
   * - die (um)
     - 2,524.32 x 1,689.66
     - 2,410.56 x 1,617.84
   * - clk_sym worst slack, start of the repair after the tree (ns)
     - -7.3 (placement, r05)
     - -9.59

The repair after the tree had reached only -3.45 ns after 290 iterations, with 1,025 failing endpoints in the map
columns, equalizer rows and LMS engine, when the run was stopped::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.590 |    -1188.8 |    -2060.6 |   1025 | u_datapath/u_error_map/g_stream\[0\].u_column/product\[62\]$_DFF_PN0_/D
     290* |      32 |     141 |       79 |      0 |    63 |    +0.0% |   -3.445 |     -878.9 |    -1408.9 |   1025 | u_datapath/u_error_map/g_stream\[1\].u_column/product\[57\]$_DFF_PN0_/D

Even this trial stays above 96,000 cells, and its products miss the period by far more than the flow can repair.
We keep the flow's settings. The cell count is set by the number and width of the products, which the
specification fixes, so the size check stays open until the architecture changes the product count or widths or
the planned size is corrected. ``LMS_ENGINES = 2`` synthesized with the flow's settings gives 141,844 logic cells,
so ``LMS_ENGINES = 1`` is the value nearer the planned 32,000.

Not run: the trial beyond the clock tree, and Booth products with the flow's own ABC script (r03 covers that one
at placement).
