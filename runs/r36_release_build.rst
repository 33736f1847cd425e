Release 1.1 build (r36)
=======================

r36 is ``make route`` and then ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit d4a5e99, with
build/ empty at the start. Synthesis to routing took 95 minutes, the ECO stage 58 minutes and finishing 9, and sign-off
with the own checks beside it 39 minutes. The ECO stage spent 50 of its minutes in four runs of the detailed router
(880 s for the changed nets, then 745, 702 and 694 s for three antenna rounds) and about 8 before routing. The release commit
adds only this record, the README, the plan, the integration notes, the run table, runs/signoff.csv, the pictures and
the pending list to d4a5e99, so its flow inputs are those of r36.

Cause and fix
-------------

r34 failed sign-off's slack check on setup (-0.114 ns) and hold (-0.082 ns); runs/r34_input_reference.rst gives the
three causes and the fixes of 98074b8. Their first run, r35, read the SDC before its extraction, so the register
that ``at_mean_arrival`` chose for ``clk_dec`` (``u_mbist/u_portb/check1``) was chosen on wires without parasitics and
lay 0.389 ns after the slow corner's own choice on the extracted wires; the ``dec0_ready`` and ``dec1_ready`` minimum
delays moved by that much, 0.167 ns more than the fast corner needs.

Commit d4a5e99 reads the SDC after the stage's extraction. In r36 the stage chose
``u_mbist/u_portb/pass_phase`` for ``clk_dec``: 0.097 ns before the slow corner's own choice and 0.002 ns before the
fast corner's, so only the maximum delays of the two inputs moved (+0.097 ns) and no minimum delay of ``clk_dec``.
``clk_sym`` moved its maximum delays by +0.007 ns and ``clk_fab`` its minimum delays by -0.035 ns. The choice and the
shift took 24 seconds. r35 ran about 2.5 hours before it was stopped in detailed routing; its log was not kept, and
why it was slower than r36 is not known.

ECO stage of r36
----------------

- Padding on the port branches: ``clk_sym`` 2, ``clk_dec`` 9, ``clk_fab`` 48 buffers (as r34); 468 registers below it
  got between 0.065 and 0.155 ns of hold uncertainty for the stage's repair.
- Clock-pin buffering: 4 pins over its thresholds, 3 buffers.
- 22 nets over the fanout limit only by antenna diodes were kept out of design repair.
- Setup repair found nothing below its 0.1 ns margin. Hold repair started at -0.258 ns on 171 endpoints and ended at
  +0.100 ns with 15 hold buffers (the clock-tree stage inserted 886 and global routing 25).
- After routing, on its own extraction of both corners: setup +0.123 ns, hold +0.042 ns, no slew or capacitance
  violator, 0 router violations, 151,125 nets wired and extracted.

The stage's log carries 22 warnings STA-1650 per extraction: the SPEF that the stage writes names the net
``clonenet_1_u_obuf/g_stream\[0\].u_stream/u_writer/gated_clk`` in a form that its own ``read_spef`` does not find, so
that one clock net is timed on placement estimates in the stage. Sign-off extracts on its own and is not affected. The
cause was not looked into.

Targets of release 1.1
----------------------

Every figure is from r36 except where the release 1.0 column says so; power figures rest on the SRAMs' typical-only
Liberty and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0 (r28)
     - release 1.1 target
     - r36
   * - fallback standard-cell power / full load (``make power``)
     - 60.2% (estimate)
     - at most 59.5%
     - 59.0%, 54.583 of 92.553 mW (estimate)
   * - idle standard-cell power / full load (``make power``)
     - 4.1%
     - at most 15%
     - 2.3%, 2.085 mW (estimate)
   * - full-load standard-cell power (``make power``)
     - 98.007 mW
     - not above release 1.0's
     - 92.553 mW; 108.722 mW with the SRAMs (estimate)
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
     - +0.085 ns, ``dec1_ready`` to stream 1's reader ``fifo_count[0]`` (func, slow)
   * - hold, every mode and corner (sign-off)
     - +0.047 ns
     - at least +0.03 ns
     - +0.079 ns, ``u_capture/read_addr[8]`` to the capture SRAM's ``A_ADDR[8]`` (func, fast)
   * - clock-pin slew at typical (sign-off)
     - 148.69 ps
     - at most 140 ps
     - 105.18 ps, 0 of 5568 pins over 150 ps
   * - port-register skew ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (sign-off, slow)
     - 0.425 / 0.433 / 0.197 ns
     - 50 ps or more inside 0.5 / 0.5 / 0.6 ns
     - 0.177 / 0.413 / 0.212 ns (typical 0.079 / 0.280 / 0.134, fast 0.043 / 0.214 / 0.100)
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, every mode and corner
     - SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and record not applicable

Sign-off's own workload power (``power_mw`` in runs/signoff.csv) is 71.99 mW against 76.43 mW in r28 (estimate).

Other figures of release 1.0
----------------------------

From the same run: routing 0 violations, DRC and LVS clean (sign-off's drc and lvs checks), antennas and IR drop
passed (worst static drop 5.68 mV on VDD and 6.29 mV on VSS, 0.47% and 0.52% of 1.2 V, at sign-off's workload power),
die 4,298,990 um2, mutants and gate-level runs passed in sign-off (20 of 20). The own checks passed: the floorplan
check on the final database (158 of 158), the clock-tree check on the tree stage's database and its bad inputs, the
scan-reorder bad inputs, scan shift through all eight chains (743 x5, 742, 647, 464 flops), the reset run (15 outputs
known at 8 snapshots and 3786 edges), BIST on the final netlist with good and faulty memories, the stream-off runs on
the final netlist, the power check and views-check (37 of 37). ``make views-ports`` failed at every corner, as in
release 1.0, which leaves ``make signoff`` with a nonzero exit: worst model less flat -0.314 ns input setup
(``ahb_hwdata[0]``), -0.247 ns input hold (``ant0_q[3]``) and -0.497 ns latest clock-to-output (``ahb_hrdata[12]``)
at the slow corner.

Clock network
-------------

``make clock-power CLOCK_POWER_ARGS="--padding 'clock_port_delay_*' --padding '*/clock_port_delay_*' --padding
'eco_clock_pad_*' --padding '*/eco_clock_pad_*'"`` on r36's final database, with the dumps of ``make power``
(typical corner, placement parasitics, estimate). The padding patterns name the clock-tree stage's and the ECO stage's
padding buffers; the tree builder's own padding (``delaybuf_*``) is counted always, and r36 has none.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's tree (runs/r30_clock_structure.rst, tree stage)
     - r36, final database
   * - clock network and register clock pins, full load / fallback / idle
     - 34.376 / 23.750 / 3.843 mW
     - 29.081 / 19.456 / 2.044 mW
   * - latency padding, count and full load / fallback power
     - 684 ``buf_8``: 5.845 / 4.894 mW
     - 74, all on the port branches and beside the ``clk_dec`` root gate: 0.204 / 0.158 mW
   * - cells above stopped gates that serve only stopped gates, fallback
     - 74 (66 padding): 0.758 mW
     - 65 (38 padding): 0.095 mW

Of the 38 padding buffers above stopped gates only, 32 sit on the ``clk_fab`` port branch in front of the register
file's, the bridge's and the clock control's gates (9.3 uW in fallback), and 6 on the ``clk_dec`` port branch in front
of the copy of stream 1's reader gate that clocks the ``dec1_ready`` registers (33.3 uW in fallback). That copy stops
in fallback, so those 6 buffers run above a stopped gate and serve only it: stream 1's subtree does not stop whole in
the strict sense of the clock plan, by 0.06% of full-load standard-cell power. They stay, since the ``clk_dec`` port
skew budget rests on them; this is listed as a weakness, not mended.

Hold buffers: 886 from the clock-tree stage, 25 from global routing and 15 from the ECO stage, 926 in all (r18: 498).

Release run
-----------

The release commit is bbc28c7, tagged v1.1. ``signoff run signoff/bharani.toml --release`` ran on a second clean
checkout of it, with build/ linked to r36's build and nothing else running beside it: **SIGNOFF PASS**, 31 checks
passed (record among them: 17 of 17 figures agree with runs/signoff.csv), frozen, rebuilt and levels not applicable,
in about 25 minutes.
