ECO stage on the routed database of r18
=======================================

The ECO stage (``flow/eco.tcl``) ran twice on a copy of r18's routed database (``5_route.odb`` of the build recorded
in runs/r18_build.rst), through the Makefile's ECO rule at six threads, and the sign-off command and every own check
ran on each result with the eco variant as the final design. The stage and its inputs before routing are unchanged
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

Filled in below from the second run.
