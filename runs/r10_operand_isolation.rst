Operand isolation and the shorter edge 8
========================================

The early power estimate (power_early) found fallback at 66.2% of full load on the placed design, because
equalizer row 1 took 6.24 mW while its stream was off: its multipliers take ``x`` straight from the receive
rotators, which keep running for stream 0. The same run of the flow (r07) left its failing ``clk_sym`` endpoints at
the phase detectors (edge 8). Commit 9af7f85 changed the RTL for both:

- each equalizer row and each LMS engine forces its ``x`` operands to zero while its stream is off, with the same
  enable that gates its product registers, so no loaded value changes,
- the slicer registers its decisions as Booth digits at edge 7, and the phase detector forms its difference as one
  sum of partial products and decides saturation beside the shift.

The model comparison of the datapath gave no mismatch with either engine count, and the ten bench runs pass. A
stand-alone timing run of the slicer and detector at the slow corner gave 5.64 ns for edge 8, from 6.27 ns.

The design was then rebuilt from synthesis through the clock tree (``make power``, ``make cts``), with the chain-end
fix of the stitch hook that this netlist needed on chain 6::

    Chain 6 now ends on u_clock_control/dec_export_count\[1\]$_DFFE_PN0P_ instead of u_clock_control/u_sync_sym_export_dec/stage1$_DFF_PN1_

Power at the typical corner on the placed database, from ``make power`` (estimates, because the SRAMs have a
typical-only scalar Liberty)::

    activity workload: ... window 20589.2 to 30113.2 ns, pins annotated 457244, not annotated 0
      total 93.504 mW, standard cells 77.335 mW, SRAMs 16.1684 mW
    activity fallback: ... window 22779.7 to 24208.3 ns, pins annotated 457244, not annotated 0
      total 50.658 mW, standard cells 44.189 mW, SRAMs 6.4697 mW
    PASS  idle standard-cell power 0.7% of full load (at most 15%)
    PASS  fallback standard-cell power 57.1% of full load (at most 60%)
    PASS  flops behind clock gates 5479 of 5554, 98.6% (at least 95%)
    PASS  idle SRAM power 1.628 uW against SRAM leakage 1.628 uW (leakage only)

.. list-table::
   :header-rows: 1

   * - figure
     - before (r05, r06)
     - after (r10)
   * - fallback standard-cell power / full load, placed
     - 66.2 %
     - 57.1 %
   * - idle standard-cell power / full load, placed
     - 0.7 %
     - 0.7 %
   * - clk_sym worst setup slack after the tree and its repair (ns)
     - -0.22
     - -0.21
   * - clk_sym failing endpoints after the repair
     - 26
     - 15

Timing from ``flow/report_timing.tcl`` on ``4_cts.odb`` (propagated clocks, placement parasitics)::

    SLACK slow max  clk_sym  worst    -0.21 total     -1.240 failing     15 of  13992
    SLACK slow max  clk_dec  worst     0.46 total      0.000 failing      0 of   1706
    SLACK slow max  clk_fab  worst     0.01 total      0.000 failing      0 of   1475
    SLACK fast min  clk_sym  worst     0.05 total      0.000 failing      0 of  13544

The worst path is still slicer to phase detector, but its logic now ends at 8.5 ns after the launch flop. Of the
rest, 0.55 ns is launch-to-capture clock skew and 0.81 ns one ``sg13g2_nand2_1`` that drives 92 fF into the
``pe[0]`` flop, which the repair left at its smallest size::

     1    0.092    0.861    0.814   12.643 v u_datapath/g_stream[0].u_phase_detector/_2731_/Y (sg13g2_nand2_1)

Both are for the repair after global route and after routing, not the RTL.

Still open: the fallback figure after the clock tree, where the tree of ``sg13g2_buf_16`` cells took 69% of its
full-load power in fallback (power_early), and the 150-cycle fallback window of the bench.
