First run to GDS and the whole sign-off
=======================================

Commit ec384e2 was built from synthesis to GDS at eight threads and signed off as a whole, in all three modes at the
slow, typical and fast corners. Its RTL is that of bfdba2c, with the LMS operand enable and the BIST expected word
registered, and its flow has the 4x and 8x clock-tree buffers, the SRAM diodes and the layer adjustments of r12 on
the grid with 10 um TopMetal1 straps. One line differs from the commit: ``patience = 4`` in signoff/bharani.toml,
added in 9703057.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree and repair
     - WNS -0.831 ns, 252 failing endpoints; worst paths from ``u_commit_sym/cfg[318]`` and ``cfg[319]`` through an
       eight-level buffer tree into the operand isolation of the equalizer rows and the error-map columns
   * - global route and repair
     - no overflow, WNS -0.256 ns and hold WNS -0.26 ns (flow metrics), 328 diodes from antenna repair
   * - detailed route
     - 0 router violations after 46 minutes, three antenna rounds (25, 4 and 1 nets) with 43 diodes, 5.44 m of wire
       and 912,232 vias
   * - finish
     - the flow's own report gives WNS -0.54 ns, TNS -1.20 ns and 7 hold violations; 552,566 instances with fill

The power figures on the clock-tree database (``scripts/power_figures.py --stage cts``, typical corner, estimates
because of the SRAMs' typical-only Liberty) met three of the four targets::

    PASS  idle standard-cell power 3.7% of full load (at most 15%)
    FAIL  fallback standard-cell power 60.4% of full load (at most 60%)
    PASS  flops behind clock gates 5489 of 5564, 98.7% (at least 95%)
    PASS  idle SRAM power 1.628 uW against SRAM leakage 1.628 uW (leakage only)

The clock network takes 22.8 mW of the 115.1 mW at full load and still 16.3 mW in fallback, against 34.6 mW for the
tree of ``sg13g2_buf_16`` cells.

The grid change of 4a67ddb (30 um straps) was committed while this build was routing. The finish step of ORFS
depends on ``PDN_TCL``, so ``make final`` began to rebuild the design from the power grid. That run was stopped, and
the routed database was finished with the flow's ``do-finish`` and ``do-gds`` targets, which read it as it stood.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, equiv, rtl, placement, macros, grid, antenna, routing, lvs, parasitics, corners,
       crossings, power, sdc, constrained, exceptions
     - pass; ``rtl`` rests on 20,000 random cycles for 43 of 18,736 compare points, in the LMS gradient
   * - ir
     - pass, 10.7 mV (0.89%) worst on each rail, fed at the ten taps
   * - size
     - open, 136,070 logic cells against 96,000
   * - mutants
     - open, 24 of 30
   * - structure
     - fail, ``ahb_htrans[0]`` is never read
   * - gatesim
     - fail on the final netlist only, in the idle run from every start: the bench expects ``scan_out`` to follow
       ``scan_in``, which the RTL does and the stitched chains do not
   * - slack
     - fail: scan inputs timed as clk_fab crossings into the chain heads (-5.35 ns), a clock-gate enable in the BIST
       port-B pass (-1.25 ns, a 288 fF net on a 1x driver), ``ahb_hrdata`` at -0.81 ns on 30 of 111 outputs, hold up
       to -0.13 ns from ``dec0_ready``, removal -0.69 ns from the reset pins in shift mode
   * - clocks
     - fail: ``clk_dec`` port skew 0.645 ns (at most 0.5) at the reader's ``valid``, clock slew 394 ps (at most
       150) on 19 pins at the typical corner
   * - electrical
     - fail: slew up to 2.16 ns at the SRAMs' ``A_BIST_DIN`` pins and 29 pins over 300 fF at the slow corner, on the
       BIST buses that cross the east block

LVS passed (12 of 12 items, the SRAMs as the kit's black boxes), and so did the router's own checker. DRC had not
reported when this record was written. The kit's front-end and back-end decks had found no
marker and four of the six tiles of the extra rules had finished, with one marker between them::

    <category>'M2.d'</category>
    <value>polygon: (1699.58,1692.84;1699.58,1693.44;1699.78,1693.44;1699.78,1692.84)</value>

This is a Metal2 shape of 0.2 x 0.6 um at the north edge, where the host port pins stand, below the layer's minimum
area. The other two tiles were still running after two hours. The faults, goals, levels and record checks had not
reported either.

Behind the scan inputs, the worst register path in func mode at the slow corner runs from the slicer's Booth digits
to the phase detector (-0.45 ns), as in r10.

What followed
-------------

- 33d0fe0 times each chain's scan ports in the chain's own domain, holds the reset pins released in shift mode and
  lists ``ahb_htrans[0]`` as unread with its reason. Capture mode gets the same reset hold afterwards (r14).
- f2ad2f7 and 35d61a6 take the configuration register off the multipliers of the equalizer rows, the error map and
  the LMS engine (r14).
- The bench's scan-wire check stays in and is listed as a miss, since a failing test is kept.
- ``flow/eco.tcl`` repairs slew, capacitance and hold on the routed database; its trial on this database stopped in detailed routing (r15).
- The BIST buses, ``ahb_hrdata``, the ``clk_dec`` port skew and the clock slew are open.
