Release 1.1 build with stream 1's subtree stopping whole (r39)
==============================================================

r39 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit dbf48c9, with build/ holding the
synthesis-to-routing stages of r38. Those stages ran on a clean checkout of d8b2a84 with build/ empty at the start
(runs/r38_release_build.rst). The commits from d8b2a84 to dbf48c9 change only the ECO stage and its helpers
(flow/eco.tcl, flow/clock_fallback.tcl, flow/input_reference.tcl, scripts/spef_without_nets.py), the Makefile's ECO
dependencies and own-check targets, a test script and documents, so no input of synthesis to routing differs. The
checkout's files were given a date before that of the stages, and flow/eco.tcl the current one, so that make ran the
ECO stage, finishing, sign-off and the own checks, and nothing before them. The ECO stage and finishing took 74
minutes (03:55 to 05:09), sign-off with the own checks beside it 37 minutes.

Cause and fix
-------------

r38 signed off clocks, slack and electrical with setup at +0.009 ns, ``dec1_ready`` to stream 1's reader
``fifo_count[1]``, where the ECO stage had read +0.249 ns. The stage timed that register without its clock's setup
uncertainty, because a hold uncertainty set on a pin replaces the clock's for both checks (runs/r38_release_build.rst,
section Cause). Commit dbf48c9 gives each register below new padding its clock's setup uncertainty back, read from the
session's constraints; the stage's log now prints both figures for each group, for example
``6 clk_dec registers below 4 new padding buffers at 0.110 ns (setup 0.2400 ns)``.

ECO stage of r39
----------------

- Stream 1's subtree: 2 padding buffers and 2 tree buffers taken out, stream 1's ``valid`` and ``data`` gate
  (``u_obuf/g_stream[1].u_stream/u_reader/_1014_``) hung from ``clock_port_clk_dec_direct``, 4 nets changed, as in
  r38.
- Padding on the port branches: ``clk_sym`` 2, ``clk_dec`` 10, ``clk_fab`` 48 buffers; 468 registers below it got
  between 0.065 and 0.170 ns of hold uncertainty and their clock's setup uncertainty.
- Clock-pin buffering: 4 pins over its thresholds, 3 buffers. 22 nets over the fanout limit only by antenna diodes
  were kept out of design repair.
- Setup repair found nothing below its 0.1 ns margin. Hold repair started at -0.565 ns on 160 endpoints and ended at
  +0.100 ns with 21 hold buffers (r36: 15). On the path from ``dec1_ready`` to ``fifo_count[1]`` it put one delay cell
  behind ``_0837_`` and one on ``fifo_count[1]``'s own input, where r38 had one behind ``_0830_``, on a net that fans
  out to five loads, and the same one on the register's input.
- First bracket after routing, on the stage's extraction: setup +0.097 ns, hold +0.042 ns, one capacitance violator,
  ``B_DOUT[9]`` of ``u_obuf_s0_b1`` (68 fF, limit 64), as in r38; 0 router violations after two antenna rounds.
  Second bracket: that pin got its buffer and diode, and after routing again setup +0.097 ns, hold +0.042 ns, no slew
  or capacitance violator.
- The fallback check traced 1,968 clock buffers and found none serving only gates that stop in fallback.
- The stage's report after routing times ``dec1_ready`` to ``fifo_count[1]`` at +0.194 ns, with the capture clock's
  0.240 ns of uncertainty, and sign-off reads +0.194 ns on the same path.
- The log carries 548 warnings STA-1650 and STA-1648. 360 name the copy of stream 0's writer gate and its net
  (``clone_1_u_obuf/...``, ``clonenet_1_u_obuf/...``), as in r36. The other 188 name the output nets and pins of the two tree buffers
  and the two padding buffers that the fallback step took out (``clknet_1_1_0_clk_dec_root``,
  ``clknet_1_1_0_u_clock_control/u_root_gate_dec/u_icg_port_net``, two ``clock_pad_clk_dec_net`` nets in stream 1's
  reader): those nets and cells no longer exist when the stage reads the extraction that it made before that step.

The finishing step's report log (6_report.log) reads setup +0.097 ns and hold +0.042 ns, as the stage and sign-off do,
but its metrics file (6_report.json) gives ``finish__timing__setup__ws`` +0.541 ns and ``finish__timing__hold__ws``
-0.034 ns; r36's gave +0.422 and +0.005 ns. The flow's ``report_metrics`` writes those figures before our hook
flow/final_timing.tcl runs (the log prints ``Report metrics stage 6`` ahead of it), on the routed SDC (6_1_fill.sdc)
and the kit's nominal extraction, read once for both corners. ``make final-metrics-split`` (scripts/final_metrics_split.tcl),
run on r39's final database after the release, times it in three sessions and splits the difference:

.. list-table::
   :header-rows: 1

   * - constraints
     - extraction
     - setup (ns)
     - hold (ns)
   * - routed SDC
     - 6_final.spef, nominal, both corners
     - +0.541
     - -0.034, stream 0's reader ``valid``
   * - routed SDC
     - 6_final_slow.spef and 6_final_fast.spef, scaled as sign-off scales them
     - +0.097
     - +0.011, stream 1's reader ``valid``
   * - constraints/func.sdc and flow/scan_free.tcl, as the hook reads them
     - the same scaled files
     - +0.097 (the hook's figure)
     - +0.042; stream 1's reader ``valid`` +0.046

Setup differs only by the scaling of the extraction, as on r17 (flow/final_timing.tcl says so). Hold differs by the
scaling and by the reference of the decoder inputs: constraints/func.sdc times ``dec0_ready`` and ``dec1_ready`` from
the ``clk_dec`` register at the mean arrival of the tree that it reads, and the routed SDC, written at routing, keeps the
register chosen there (stream 1's reader ``read_addr[6]``), whose clock arrives 0.035 ns earlier at the fast corner on
the final database (0.809 against 0.844 ns). The metrics file is therefore not a sign-off figure, and no check of the
project reads it.

Targets of release 1.1
----------------------

Every figure is from r39; power figures rest on the SRAMs' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0 (r28)
     - release 1.1 target
     - r39
   * - fallback standard-cell power / full load (``make power``)
     - 60.2% (estimate)
     - at most 59.5%
     - 59.0%, 54.542 of 92.502 mW (estimate)
   * - idle standard-cell power / full load (``make power``)
     - 4.1%
     - at most 15%
     - 2.2%, 2.067 mW (estimate)
   * - full-load standard-cell power (``make power``)
     - 98.007 mW
     - not above release 1.0's
     - 92.502 mW; 108.671 mW with the SRAMs (estimate)
   * - flops behind clock gates
     - 98.7%
     - at least 95%
     - 98.7%, 5,493 of 5,568
   * - idle SRAM power
     - leakage only
     - leakage only
     - 1.628 uW, the SRAMs' leakage (estimate)
   * - setup, every mode and corner (sign-off)
     - +0.089 ns
     - at least +0.05 ns
     - +0.097 ns, the symbol slicer's ``d_re_booth[2]`` to stream 0's phase detector ``pe[13]`` (func, slow);
       ``dec1_ready`` to stream 1's reader ``fifo_count[1]`` +0.194 ns
   * - hold, every mode and corner (sign-off)
     - +0.047 ns
     - at least +0.03 ns
     - +0.042 ns, ``u_clock_control/dec_wake_q`` to the ``GATE`` of the ``clk_dec`` root gate's copy (func and
       capture, fast; shift +0.042 ns)
   * - clock-pin slew at typical (sign-off)
     - 148.69 ps
     - at most 140 ps
     - 105.18 ps, 0 of 5568 pins over 150 ps
   * - port-register skew ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (sign-off, slow)
     - 0.425 / 0.433 / 0.197 ns
     - 50 ps or more inside 0.5 / 0.5 / 0.6 ns
     - 0.183 / 0.418 / 0.212 ns (typical 0.083 / 0.302 / 0.134, fast 0.046 / 0.234 / 0.100)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, every mode and corner
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable

Sign-off's own workload power (``power_mw`` in runs/signoff.csv) is 71.95 mW (estimate; r36 71.99, r28 76.43 mW).

Other figures of release 1.0
----------------------------

From the same run: routing 0 violations, DRC and LVS clean (sign-off's drc and lvs checks), antennas and IR drop
passed (worst static drop 5.68 mV on VDD and 6.30 mV on VSS, 0.47% and 0.53% of 1.2 V, at sign-off's workload power),
die 4,298,990 um2, mutants and gate-level runs passed in sign-off (20 of 20). The own checks passed: the floorplan
check on the final database (158 of 158), the clock-tree check on the tree stage's database and its bad inputs, the
fallback check on the final database and its bad input, the scan-reorder bad inputs, scan shift through all eight
chains (743 x5, 742, 647, 464 flops), the reset run (15 outputs known at 8 snapshots and 3786 edges), BIST on the final
netlist with good and faulty memories, the stream-off runs on the final netlist, the power check and views-check (37 of
37). ``make views-ports`` failed at every corner, as in release 1.0 and r36, which leaves ``make signoff`` with a
nonzero exit: worst model less flat -0.314 ns input setup (``ahb_hwdata[0]``), -0.248 ns input hold (``ant0_q[3]``)
and -0.497 ns latest clock-to-output (``ahb_hrdata[12]``) at the slow corner.

Clock network
-------------

``make clock-power CLOCK_POWER_ARGS="--padding 'clock_port_delay_*' --padding '*/clock_port_delay_*' --padding
'eco_clock_pad_*' --padding '*/eco_clock_pad_*'"`` on r39's final database, with the dumps of ``make power``
(typical corner, placement parasitics, estimate), as for r36.

.. list-table::
   :header-rows: 1

   * - figure
     - r36, final database
     - r39, final database
   * - clock network and register clock pins, full load / fallback / idle
     - 29.081 / 19.456 / 2.044 mW
     - 29.055 / 19.406 / 2.027 mW
   * - latency padding, count and full load / fallback power
     - 74: 0.204 / 0.158 mW
     - 75, all on the port branches, beside the ``clk_dec`` root gate and below stream 1's reader gate copy:
       0.211 / 0.143 mW
   * - cells above stopped gates that serve only stopped gates, fallback
     - 65 (38 padding): 0.095 mW
     - 55 (32 padding): 0.020 mW

None of the 55 is on ``clk_dec``. 54 sit on the ``clk_fab`` port branch in front of the register file's, the
bridge's and the clock control's gates, 32 of them padding (9.3 uW in fallback); those gates stop in the fallback
window because nothing writes the registers behind them, not because fallback stops them. The last is a clock gate,
``clone_1_u_obuf/g_stream[0].u_stream/u_writer/u_gate/u_icg``, a copy that timing repair made of stream 0's writer
gate (4.2 uW). The six ``clk_dec`` padding buffers that r36 ran above the copy of stream 1's reader gate are gone: four
padding buffers now sit below that copy and stop with it, and the ECO stage's fallback check on the final database
finds no clock buffer serving only gates that stop in fallback (1,968 traced).

Hold buffers: 886 from the clock-tree stage, 25 from global routing and 21 from the ECO stage, 932 in all (r18: 498).

Release run
-----------

The release commit is eeeabc7, tagged v1.1; it adds this record, the README, the plan, the integration notes, the run
table, runs/signoff.csv, the pictures and r38's record to dbf48c9. ``signoff run signoff/bharani.toml --release`` ran
on a second clean checkout of it, with build/ linked to r39's build and nothing else running beside it: **SIGNOFF
PASS**, 31 checks passed (record among them: 17 of 17 figures agree with runs/signoff.csv), frozen, rebuilt and levels
not applicable, in 26 minutes (05:52 to 06:18). The tag v1.1 first stood on bbc28c7, the release commit of r36, and
was moved to eeeabc7.
