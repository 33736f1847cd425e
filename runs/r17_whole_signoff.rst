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

At that time ``make final`` finished the ECO stage's copy of the design. While that stage ran, the base variant was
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

Later, with the Makefile of d514cc1, whose final database is this one again:

- ``make power``: idle 3.2% of full load (pass, at most 15%), fallback 60.1% (fail, at most 60%), 5,493 of 5,568
  flops behind clock gates (98.7%), idle SRAM power 1.628 uW, equal to SRAM leakage; full load 114.6 mW, of it
  98.4 mW in standard cells, at the typical corner (estimates, from the SRAMs' typical-only Liberty);
- ``make views`` and ``make views-check``: the views were written, and LEF and Liberty agree, 37 of 37.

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

By that extraction hold is met and setup is worse than before the stage (-0.698 ns, TNS -2.32 ns), since the
repair sized and buffered for the old wires and routing every net again gave other wires; sign-off's own
extraction disagreed (below). The five slew misses over 3 ns on the output buffers' BIST buses are still there
(3.55 ns at ``u_obuf/wire2977/A``): ``repair_design`` did not take the net that ``u_mbist/_1393_`` drives.

``make signoff SIGNOFF_ARGS=--record`` then ran in the worktree on the stage's finished copy (flow variant eco).
It was stopped after 14 minutes, before DRC, LVS, routing, IR, power and faults had reported, to make room for the
recorded run below. What had reported:

.. list-table::
   :header-rows: 1

   * - check
     - result on the ECO stage's final database
   * - lock, design, bench, coverage, structure, equiv, antenna, grid, corners, placement, crossings, macros
     - pass
   * - parasitics
     - fail: 53 of 151,682 loaded nets have no or partial parasitics at every corner; the five that the report
       names are nets ``eco_clknet_*`` of the clock buffers that the stage adds, and the other 48 were not read
   * - slack
     - setup -0.175 ns on 22 endpoints (receive rotator to equalizer row 1); hold -0.012 ns on one endpoint in func
       mode and -0.051 ns from ``scan_in[1]`` in the test modes, all at the fast corner
   * - electrical
     - 9 pins over the slew limit (3.14 ns worst, the same BIST bus) and 6 over their capacitance limit

So sign-off timed the stage's result better than its own extraction did (setup -0.175 against -0.762 ns), and the
hold misses at the trace SRAMs are gone; but nets without wiring, clock-buffer nets among them, are open, which no
sign-off can accept. Why they stayed unrouted was not read further; the clock buffers are inserted before
incremental global routing is opened, as the repair's own buffers are. The configuration and ``make final`` went back to the flow's own final database, and ``make eco`` builds the
stage's copy apart.

Recorded run
------------

With the configuration back on the flow's own final database (commit d514cc1), ``signoff run
signoff/bharani.toml --record`` ran whole in the worktree, in 26 minutes. Its figures equal those of the first
run on the same files: setup -0.698 ns, hold -0.080 ns, 76.67 mW, cell area 1,703,292 um2, the same 24 checks pass,
and mutants, gatesim, size, slack, clocks and electrical stand open under their pending rows. It wrote the 15
figures of runs/signoff.csv. The record check failed only because the pending row ``bharani:record`` covered
nothing that failed any more; that row was then removed. The verdict with the committed pending list has not been
seen in a run.
