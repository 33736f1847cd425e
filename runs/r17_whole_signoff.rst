Build of the frozen RTL with repair margins, and a whole sign-off run
=====================================================================

A clean worktree of commit 4cb4169 (the frozen RTL of 183a0e8, unchanged constraints and bench) was built from
synthesis to routing at six threads with ``make route``. The flow differs from r14 in two places: repair aims 20%
inside the slew and capacitance limits (``CAP_MARGIN``, ``SLEW_MARGIN``), and port pins are drawn 0.8 um long
instead of 0.6 um. The worktree was then moved to commit 60e9b2d, which changes no input of those stages, for the
finishing steps.

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r17
   * - synthesis, logic cells without buffers
     - 137,289
     - 137,337 (the plan's count; sign-off counts 137,289)
   * - global route and repair, WNS (flow metric)
     - -0.347 ns
     - -0.465 ns, TNS -2.01 ns, hold +0.040 ns
   * - global-route overflow
     - 0
     - 0, 30.1% of the tracks used, Metal4 18.1% and Metal5 17.1%
   * - detailed route
     - 0 violations
     - 0 violations after two antenna rounds, 92 minutes beside other runs
   * - cell area, utilization
     - 1,701,386 um2, 59.0%
     - 1,703,292 um2, 59.0%, 153,927 placed cells

Whole sign-off run of the flow's own final database
---------------------------------------------------

``make final`` now finishes the ECO stage's copy of the design. While that stage ran, the base variant was
finished with the flow's ``finish`` step, and ``signoff run`` was made on it whole, with a copy of the configuration
whose ``odb`` and ``gds`` name that variant (``tmp_base``; nothing else differs). It ran every check in the three
modes at the slow, typical and fast corners in 27 minutes, DRC and LVS included, with the kit's extra DRC rules left
out as the configuration says.

Verdict: SIGNOFF FAIL, 24 checks passed; failed: mutants, gatesim, size, slack, clocks, electrical and record;
not applicable: frozen, rebuilt, levels.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, structure, coverage, equiv, rtl, placement, antenna, parasitics, grid, corners,
       crossings, macros, constrained, exceptions, sdc, faults, goals
     - pass; 98.70% of lines and 97.68% of branches, 15 of 15 bench runs, the planted port-B fault caught by the
       bist run
   * - routing, drc, lvs
     - pass: 0 opens, 0 shorts, 0 router violations; 590 KLayout rules with no marker; 556,649 instances,
       151,830 nets and 230 ports compared, the SRAMs as the kit's black boxes
   * - ir
     - pass: 5.91 mV (0.49%) on VDD and 8.12 mV (0.68%) on VSS, fed at the ten taps
   * - power
     - pass: 76.67 mW at the typical corner over the workload, 17.17 mW of it in the clock network and 3.26 mW in
       the SRAMs (an estimate, from their typical-only Liberty)
   * - size
     - 137,289 logic cells against 96,000
   * - mutants
     - 24 of 30 (bar 26), 15 of 20 in control logic
   * - gatesim
     - 19 of 20: every run passes on the synthesized netlist, and on the final netlist all but idle, which fails on
       the bench's check that ``scan_out`` follows ``scan_in``; the bist run passes on the final netlist
   * - slack
     - setup -0.698 ns on 16 of 12,121 endpoints at the slow corner (transmit rotator ``re_s[7]`` to ``out_im[12]``,
       then error-map products); hold -0.080 ns from ``u_trace/pointer[7]`` to the trace SRAMs' ``A_ADDR[7]``, in
       every mode; the ``ahb_hrdata`` outputs and the scan inputs now meet their budgets
   * - clocks
     - ``clk_dec`` port skew 0.626 ns (at most 0.5) on 32 of 78 port registers; clock-pin slew 418 ps (at most 150)
       on 32 pins at the typical corner
   * - electrical
     - slew over the limit on 14 pins at the slow corner (3.22 ns worst, on the BIST buses of the output buffers),
       capacitance over 300 fF on 15 pins (369 fF worst)
   * - record
     - error: runs/signoff.csv has no row for this configuration's name

The own checks that read a final database or netlist were run on the same files with
``make -k check-floorplan-final scan-shift bist-gates bist-gates-faulty FINAL=.../base``:

- check_floorplan: 156 of 156 rules pass;
- scan shift: all 8 chains trace from ``scan_in`` to ``scan_out`` (743, 743, 743, 743, 743, 742, 647 and 464 flops)
  and flush from zeros, ones and a random start, ``SCAN SHIFT PASS``;
- BIST with good memories: the bist run passes with ``bist_fail`` low; with the port-B fault in every two-port
  model, ``bist_fail`` rises and the run fails, as it must.

The power figures and the views were not made from this database.

Against r14 the setup miss fell from -1.04 ns on 72 endpoints to -0.70 ns on 16, slew misses from 99 pins to 14 and
capacitance misses from 46 to 15.

The ECO stage on this build
---------------------------

The ECO stage (flow/eco.tcl, commit 60e9b2d) read the same database. Its own extraction reported setup -0.698 ns,
hold -0.080 ns and the same 14 slew misses as sign-off. It buffered 44 register clock pins over 0.17 ns at the slow
corner with 21 buffers, and none was left over; ``repair_design`` resized 24 cells and inserted 57 buffers in 93
nets; ``repair_timing`` reached setup 0.000 ns (21 cells resized, 28 buffers in, one out) and hold +0.051 ns with
18 hold buffers. 208 cells were new, resized or moved, and all 151,514 signal nets were routed again.

Detailed routing of all nets reached 0 violations, and two antenna rounds (20 nets, then 1) left none; the whole
stage took 1 hour 47 minutes beside the sign-off run and the own checks above. Its extraction of the new wiring
then reported::

    ECO after
    worst slack max -0.762
    worst slack min 0.000
    tns max -49.598

Hold is met, but setup is worse than before the stage (-0.698 ns, TNS -2.32 ns): the repair sized and buffered for
the old wires, and routing every net again from its guides gave other wires. The five slew misses over 3 ns on the
output buffers' BIST buses are still there (3.55 ns at ``u_obuf/wire2977/A``): ``repair_design`` did not take the
net that ``u_mbist/_1393_`` drives. So the stage as it stands trades the hold misses for a wider setup miss. It
needs a second repair on the new wires, and the BIST bus nets need buffering of their own.
