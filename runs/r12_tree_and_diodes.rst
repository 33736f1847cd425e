Clock-tree buffers, SRAM diodes and routing layers
==================================================

This trial rebuilt commit f8dbaca (the RTL of r10 and r11) from synthesis with three flow changes, to judge them
before the first run to GDS:

- ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8``, because the tree of r10 was ``sg13g2_buf_16`` throughout and held
  30% of the full-load power,
- ``flow/pre_grt.tcl``, which puts an ``sg13g2_antennanp`` beside each SRAM input and each gate that an SRAM output
  drives, since the SRAM LEFs carry no antenna data and ``check_antennas`` cannot see those gates,
- global-route adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal4 to Metal5 instead of a flat 0.3,
  to move long nets off the two layers that the cells' pins crowd.

The tree came out as 1,963 ``sg13g2_buf_8`` cells with an insertion delay of about 4.0 ns on ``clk_sym`` at the
slow corner. The repair after the tree ended at -0.259 ns on 7 endpoints, all in the LMS gradient, where r10 had
-0.21 ns. The hook placed 2,292 diodes; legalization moved the farthest by 65 um and ``check_placement`` passed::

    Placed 2292 antenna diodes at SRAM pins
    max displacement           65.3 u

Global routing had no overflow::

    Total          2489211        749427           30.11%             0 /  0 /  0

The per-layer split of this run was not kept; r14, with the same settings, has Metal4 and Metal5 at 18% and 17%
where r11 had 7.5% and 10.9%.

The run was stopped during the repair after global routing, to free its cores for the builds of r13 and r14, which
carry the same flow changes. All three were kept.
