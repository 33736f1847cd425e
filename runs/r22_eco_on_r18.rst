ECO stage on the routed database of r18
=======================================

The ECO stage (``flow/eco.tcl``) ran on a copy of r18's routed database (``5_route.odb`` of the build recorded in
runs/r18_build.rst) in runs r22 to r28, through the Makefile's ECO rule at six threads. The sign-off command and the
own checks ran on the results, with the eco variant as the final design. From r25 on, the database came from a clean
clone of main that built it again with ``make route``, with the same SHA-1 as r18's. The stage and its inputs before routing are unchanged
from r18, so the database that it starts from is r18's own.

Changes to the stage
--------------------

- **Scan inputs in the test modes.** The flow times ``scan_in`` against clk_fab, while the shift and capture modes
  time ``scan_in[0]`` to ``scan_in[5]`` against the mean clock arrival of clk_sym and ``scan_in[6]`` against clk_dec.
  The stage adds those minimum input delays before hold repair. r18 missed hold by 0.292 ns at ``scan_in[3]``.
- **SRAM pins.** repair_design does not take the two SRAM outputs that r18 had over 64 fF. Each SRAM pin still over
  its limit after repair_design now gets a buffer beside it, and an SRAM output also an antenna diode at the new
  buffer's input.
- **Final SDC.** The SDC written from the stage's session carried the added scan-input delays, and the final report's
  timer crashed on them (signal 11 in ``enqueueRefPinInputDelays``). The stage now passes the routed database's SDC
  on unchanged. In r22 the finishing steps were run again on the stage's database after this change.

r22
---

Commit a71892c. The stage buffered 75 register clock pins over 0.17 ns at the slow corner (26 buffers), inserted 51
buffers in repair_design, 2 at SRAM outputs and 33 for hold, and changed 124 cells and 222 nets. Detailed routing
kept every other wire, took 21 minutes with 0 violations, found 9 antenna violations, inserted 10 diodes and routed
again in 15 minutes with 0 violations and 0 antenna violations. The whole stage took 57 minutes.

::

    ECO before  worst slack max 0.002, min -0.300; slew violators 2, capacitance violators 2
    ECO after   worst slack max 0.013, min 0.010; slew violators 0, capacitance violators 0
    ECO routing check: 0 nets without wiring, 0 router violations, 151873 nets wired and 151873 extracted

Sign-off (``signoff run signoff/bharani.toml``) gave SIGNOFF FAIL on three items:

- slack passed in every mode and corner, so its pending row ``bharani:slack`` had nothing left under it and had to
  go;
- clocks: clock-pin slew passed (106 ps worst, against 481 ps in r18), but the clk_sym port register ``in_valid``
  lay 0.622 ns after the mean of the port registers at the slow corner (at most 0.5 ns). Its clock pin was at
  0.220 ns at the slow corner before the stage and passed at typical, and the 0.17 ns threshold had given it a
  buffer of its own;
- electrical: ``B_DOUT[12]`` of ``u_obuf_s1_b1`` at 64.57 fF (at most 64), which the stage's own extraction had read
  under the limit.

The own checks passed, except the fallback power (60.3%, estimate) and the port timing of the Liberty models, both
already open.

Fixes for r23
-------------

- The clock-pin threshold is 0.23 ns at the slow corner. On r18, the 37 pins over 150 ps at typical were the 37
  slowest at the slow corner, all above 0.255 ns there, and the next pin was at 0.221 ns.
- SRAM pins are held to 93% of their limits in the stage (0.554 ns and 59.5 fF), read from the timer's own slews and
  net capacitances.
- ``bharani:slack`` is removed from the pending list.

r23
---

Commit bb2a415. 39 clock pins over 0.23 ns got 14 buffers, repair_design inserted 51 buffers, 14 SRAM pins over 93%
of their limits got a buffer each (9 outputs, 5 inputs on the BIST buses), and hold repair 29 buffers; 126 cells and
218 nets changed. Detailed routing took 24 minutes, one antenna round (11 diodes) 20 more, with 0 violations.

Sign-off ran on this database with ``--only lock,slack,clocks,electrical,parasitics`` while r24 was built, and
gave SIGNOFF FAIL:

- electrical passed in every mode and corner, so its pending row had nothing left under it;
- port skew passed (clk_sym 0.425 ns, clk_dec 0.427 ns, clk_fab 0.197 ns at the slow corner);
- clock-pin slew failed on 5 pins at 152.95 ps (``u_phase_detector/pe[5]`` of stream 0 and four neighbours), which
  had been at 0.215 ns at the slow corner before the stage, under the new threshold;
- setup failed by 0.096 ns on one endpoint, ``d_re_booth[4]`` to ``pe[4]`` of stream 0, through
  ``fanout27282``, a ``sg13g2_buf_1`` that repair_design had added with eight loads (0.823 ns of slew). The stage's
  setup repair had passed it on placement estimates of the new net.

Fixes for r24
-------------

- Setup repair in the stage keeps 0.1 ns in hand. With it, repair resized one cell and reached +0.137 ns on the
  estimates.
- Registers get a clock buffer from 0.19 ns at the slow corner, port registers only from 0.25 ns. The port
  registers (528) are the registers that a timing path from an input port reaches or that start a path to an output
  port.

r24
---

Commit f09847f. 71 clock pins over the thresholds got 24 buffers, repair_design inserted 51 buffers, 14 SRAM pins
got a buffer each, setup repair resized one cell and hold repair inserted 33 buffers; 141 cells and 246 nets
changed. Detailed routing took 24 minutes, one antenna round (10 diodes) 17 more, with 0 violations, and the whole
stage with its finishing steps 61 minutes. The routing check found 0 nets without wiring and 151,883 nets wired and
extracted.

::

    ECO before  worst slack max 0.002, min -0.300; slew violators 2, capacitance violators 2
    ECO after   worst slack max 0.095, min 0.013; slew violators 0, capacitance violators 0
    6_final_timing.rpt (sign-off's scaling): worst slack max 0.060, min 0.047

The sign-off command (``--record``) and every own check ran on this database, with the pending list of f09847f
less the electrical and clocks rows, since r23 had passed the first and r24 was meant to pass the second. Verdict:
SIGNOFF FAIL on one item. slack (51 of 51), electrical (28 of 28), IR, DRC, LVS, routing, antenna and every other
check passed; clock-pin slew passed too. clocks failed on the port skew of clk_sym: ``in_valid`` lay 0.610 ns from
the mean of the 42 port registers at the slow corner (at most 0.5 ns). The stage had again given it a clock buffer
of its own (``eco_clkbuf_1``), although the port register set that the stage computes held it on r18's database with
sign-off's parasitics, where its clock pin was at 0.220 ns, under the port registers' 0.25 ns. Whether the stage's
own extraction read it above 0.25 ns or the set computed inside the stage missed it was not found in this session.
The row ``bharani:clocks`` is back on the pending list with this figure.

The own checks passed except the two that were already open: fallback power 60.3% of full load (estimate, at most
60%) and the port timing of the Liberty models (0 of 3 corners). Scan shift (8 chains), BIST with good and faulty
memories, the four-state reset run, the floorplan check and the views check passed.

Not done: ``make signoff`` as one command from a clean checkout. A clean clone of a71892c built with ``make route``
gave logs equal to r18's line for line, apart from run times, and placement and clock tree databases identical to
r18's by SHA-1; its routed database was not yet taken through the ECO stage.

Cause of the buffer at ``in_valid``
-----------------------------------

The names in r24's final database show it. The stage's second pass of clock-pin buffering gave the last two
buffers, one to ``in_valid`` and one to the two registers of ``u_reset_sync_sym``, all three on
``clknet_2_0_0_clk_sym_regs``. The first pass had already taken three other registers off that net. A net whose pins
change is timed on placement estimates from then on, and these read its remaining pins slower than its routed wire.
The second pass was therefore dropped.

r25
---

Commit b6d84e7, built by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of main. That clone had run
``make route`` from a71892c in the session before. Its inputs up to routing are unchanged since then, and make found
nothing to do up to the ECO stage. The stage buffered 68 clock pins in one pass with 22 ``sg13g2_buf_8`` and changed
138 cells and 242 nets. Detailed routing ran one antenna round and ended with 0 violations.

::

    ECO before  worst slack max 0.002, min -0.300; slew violators 2, capacitance violators 2
    ECO after   worst slack max 0.108, min 0.016; slew violators 0, capacitance violators 0
    ECO routing check: 0 nets without wiring, 0 router violations, 151880 nets wired and 151880 extracted

Verdict: SIGNOFF FAIL on one item. Port skew passed at every corner (clk_sym 0.424 ns, clk_dec 0.433 ns, clk_fab
0.197 ns at the slow corner). Setup (+0.089 ns), hold (+0.059 ns), electrical, IR (0.533% VDD, 0.653% VSS), DRC,
LVS, routing and antenna passed. Clock-pin slew failed at typical on three pins at up to 173.83 ps (at most 150):
``in_valid`` and the two ``u_reset_sync_sym`` registers. They are the same three pins on
``clknet_2_0_0_clk_sym_regs``.

That net runs from its driver at (972, 1187) um to six registers. Three of them lie 800 to 960 um away in the west,
and these read 147.4 to 148.8 ps at typical in r18, just under the limit. The stage took the other three off the net
(0.196 and 0.197 ns at the slow corner, 118 to 119 ps at typical in r18) with two ``sg13g2_buf_8``. Each buffer's input
is 8.2 fF, while a register's clock pin is 2.8 fF, so the net gained 8.4 fF. Its far pins went up by 22 to 24 ps,
about 2.7 ps per fF. The figures at typical come from OpenSTA on each run's final netlist with sign-off's typical
SPEF and the func SDC.

Fix for r26: each clock buffer is now the cell whose input is no heavier than the pins it takes. That is
``sg13g2_buf_2`` for one or two pins, ``buf_4`` for three or four and ``buf_8`` for five to eight. On the net above,
the two buffers then take 3.4 fF off it instead of adding 8.4 fF.

r26
---

Commit 1512055 tried a fix that failed. Each clock buffer was sized so that its input was no heavier than the pins it
took: ``sg13g2_buf_2`` for one or two pins, ``buf_4`` for three or four. The stage and finishing steps ran in the
clean clone. Its sign-off was stopped once the typical SPEF was written. OpenSTA on its final netlist with that SPEF
read the same three pins at 186 ps: 182 ps at ``in_valid`` and 186 ps at the two reset synchroniser registers. With
less capacitance on the net than in r18, the rerouted wire alone made them slower. So the capacitance was not the
cause.

r27 trial
---------

A second copy of r18's routed database tried a different rule: a net that keeps a port register under its limit is
left alone, with ``buf_8`` throughout as before. This was the work tree's build of r24, whose ``5_route.odb`` has
the same SHA-1 as the clean clone's. Its stage left ``clknet_2_0_0_clk_sym_regs`` and one phase-detector net
unchanged. The sign-off command run with ``--only lock,clocks,slack,electrical,parasitics`` passed all five. That
rule is now the stage's.

r28
---

Commit 2a15529, built by ``make signoff SIGNOFF_ARGS=--record`` in the clean clone. The stage's logic is the rule
tried above, so the database it starts from and its logic are both the same as the trial's.

- **Clock pins.** 68 pins were over the thresholds at the slow corner. Two nets were left alone, each for a port
  register that stays on it: ``clknet_2_0_0_clk_sym_regs`` (``u_reset_sync_sym``, ``in_valid``) and
  ``clknet_3_4_0`` of stream 0's phase detector (``pe[3]``). 19 buffers were inserted.
- **Repairs.** repair_design inserted 51 buffers and resized 2 cells. 14 SRAM pins got a buffer each. Setup repair
  resized one cell, and hold repair inserted 31 buffers for 39 endpoints.
- **Routing.** 133 cells and 233 nets changed, and 110 wires were destroyed. Detailed routing with one antenna round
  ended with 0 violations, and the routing check found every net wired and extracted.
- **Run time.** The stage took 44 minutes and the finishing steps 13.

::

    ECO before  worst slack max 0.002, min -0.300; slew violators 2, capacitance violators 2
    ECO after   worst slack max 0.111, min -0.006; slew violators 0, capacitance violators 0
    ECO routing check: 0 nets without wiring, 0 router violations; every net wired and extracted

The stage's own extraction read hold at -0.006 ns on one endpoint after routing. Sign-off read +0.047 ns as the
worst hold slack, so the stage's reading lies on the safe side here, as in r22 to r25.

The first ``make signoff`` ran the stage and every own check. Its sign-off command was stopped by the out-of-memory
killer after 1,003 s, because the release run below had been started beside it in a second clean clone that used the
same build. ``make signoff-command SIGNOFF_ARGS=--record`` and ``make ir-map`` were then run alone on the same final
database. That run renewed runs/signoff.csv. Verdict: **SIGNOFF PASS**.

- **Slack.** Setup +0.089 ns (func, slow, ``dec1_ready`` to ``fifo_count[2]`` of stream 1's reader). Hold +0.047 ns
  (func, fast, ``dec0_ready`` to ``valid`` of stream 0's reader).
- **Clocks.** Clock-pin slew is 148.69 ps at typical, at ``u_reset_sync_sym/stage1`` on the net that was left alone,
  with 0 of 5,568 pins over. Port skew at the slow corner is clk_sym 0.425 ns, clk_dec 0.433 ns and clk_fab 0.197 ns.
- **Electrical.** 0 pins over in every mode and corner. The worst SRAM output is 57.35 fF against 64.
- **Layout.** IR drop is 0.529% on VDD and 0.653% on VSS. DRC gives 0 markers from 590 rules. LVS compared 556,510
  instances, 152,129 nets and 230 ports. Routing and antenna are clean.
- **Function.** gatesim passes 20 of 20. Mutants: 26 of 30 and 15 of 20 caught. Coverage is 98.70% of lines and
  97.80% of branches.

The clock-pin slew passes by 1.3 ps on the three far pins of ``clknet_2_0_0_clk_sym_regs``, which hold r18's wire.
The margin is small, and it rests on the net not being routed again.

The own checks of the first ``make signoff`` gave these results:

- pass: floorplan 158 of 158, scan shift 8 of 8 chains, the four-state reset run, BIST with good and faulty
  memories, and the views check 37 of 37;
- fail: fallback power 60.2% of full load (estimate, at most 60%) and the port timing of the Liberty models (0 of 3
  corners). Both are listed as open.

r28 release
-----------

``signoff run signoff/bharani.toml --release`` ran on a second clean clone of 2a15529, with the build of r28
linked in, while the first ``make signoff`` was running. Verdict: **SIGNOFF PASS**. 31 checks passed, and frozen,
rebuilt and levels were not applicable. Its record check compared the run with runs/signoff.csv as committed in
2a15529, which held r24's figures: 17 of 17 figures lay within 2%. The release bars read the same figures as r28:
setup +0.089 ns, hold +0.047 ns, clock-pin slew 148.69 ps, IR 0.529% and 0.653%, and power 76.43 mW.
