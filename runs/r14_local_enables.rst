Local operand enables and wider straps
======================================

The RTL of 35d61a6 and the grid of 4a67ddb were built from synthesis to GDS at six threads. The build differs from
r13 in three places:

- each equalizer row registers its own copy of the stream enable from the next value that pnt_commit_sym exports,
- the error-map columns select zero after their multipliers instead of masking the phase error before them,
- each LMS engine counts the slot itself and selects its operands from that copy,

and in the TopMetal1 straps, which are 30 um wide.

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r14
   * - clock tree and repair, WNS
     - -0.831 ns, 252 endpoints
     - -0.093 ns, 2 endpoints
   * - global route and repair, WNS (flow metric)
     - -0.256 ns
     - -0.347 ns, TNS -1.54 ns, hold +0.048 ns
   * - global-route overflow
     - 0
     - 0, 30.1% of the tracks used, Metal4 18.3% and Metal5 17.1%
   * - detailed route
     - 0 violations, 5.44 m, 912,232 vias
     - 0 violations after 48 minutes, two antenna rounds (29 and 1 nets), 5.42 m, 915,998 vias
   * - flow's final report
     - WNS -0.54 ns, TNS -1.20 ns, 7 hold violations
     - WNS -0.48 ns, TNS -1.94 ns, 4 hold violations

The clock-tree repair no longer meets the configuration register in the datapath: the worst endpoints after it are
two bits of the LMS gradient.

Sign-off, in part
-----------------

A run of the checks that read the layout (not ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``drc``, ``lvs``
and ``faults``) with the constraints of 33d0fe0, from a copy of the configuration that points at this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - structure, equiv, rtl, placement, macros, grid, antenna, routing, parasitics, corners
     - pass; cell area 1,701,386 um2 at 59.0% utilization, 153,873 placed cells
   * - power
     - pass; 77.2 mW at the typical corner over the workload, 17.8 mW of it in the clock network and 3.3 mW in the
       SRAMs (an estimate, from their typical-only Liberty)
   * - ir
     - pass, 6.35 mV (0.53%) on VDD and 7.90 mV (0.66%) on VSS, fed at the ten taps
   * - size
     - 137,290 logic cells against 96,000
   * - crossings
     - fail: the scan_out entry matched nothing once the scan ports were timed in their own domains; the entry was
       removed
   * - slack, func, slow corner
     - setup -1.04 ns on 72 endpoints, worst from the phase detector through an error-map multiplier to its product
       register, and -0.85 ns from the BIST port-A compare (``u_mbist/expect2`` to ``fail[3]``); ``ahb_hrdata``
       -0.55 ns on 13 of 111 outputs
   * - slack, hold
     - -0.075 ns at the fast corner from ``scan_in[1]`` to the head of chain 1, in every mode
   * - slack, capture mode
     - removal -0.62 ns from the reset pins, as in shift mode in r13
   * - electrical
     - slew up to 3.37 ns at the output buffers' ``B_BIST_ADDR`` pins and 46 pins over 300 fF, on the BIST buses

The scan inputs and the shift-mode removal are gone. The error-map column is worse than in r13, where the slicer to
phase-detector path was the worst register path at -0.45 ns. The select after the multipliers is the RTL change on
that path; the path itself has not been read cell by cell yet.

The same run found that timing each chain's scan ports in its own domain breaks the sdc check, because the lock
gives every scan port a 10 ns budget, which neither 9.52 ns nor 8 ns can carry. The scan ports went back to
``clk_fab`` in func mode, and each scan input's crossing into the chain heads is now bounded by the 40 ns test
period. Capture mode holds the reset pins released as shift mode does, and the crossings entry for capture-mode
resets, which then matched nothing, was removed.

A second run of crossings, sdc, constrained, exceptions, slack and clocks with those constraints (commit 17025a5):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - crossings, sdc, constrained, exceptions
     - pass
   * - slack
     - setup and output setup as above; no removal miss; hold -0.075 ns from ``scan_in[1]`` in shift and capture
       mode at the fast corner, and -0.020 ns in func mode into the scan input of ``u_lms/slot[1]``
   * - clocks
     - ``clk_dec`` port skew 0.711 ns (at most 0.5) on 33 of 78 port registers; clock-pin slew 481 ps (at most 150)
       on 22 pins at the typical corner, the worst at ``u_reset_sync_dec/stage2``

Not run on this build: bench, gatesim, coverage, mutants (run on the same RTL, 24 of 30), drc, lvs, faults and
record.
