SRAM inputs joined high, buffered in the ECO stage (r46)
=======================================================

r46 is the ECO stage, finishing and sign-off of 920f6fb on r45's routed database. Its flow inputs up to detailed
routing are those of 81084c1, the commit that r45 routed, so r45's results of synthesis to detailed routing were
copied into a new build folder and made current with ``scripts/resume_build.py --commit 920f6fb``. The ECO stage and
finishing then ran as the target ``eco/6_final.gds`` of the flow variant eco, on six flow threads, and
``make signoff SIGNOFF_ARGS=--record`` read that build. The next commit, 0c0f94c, changes only comments in
flow/eco.tcl and flow/sram_diodes.tcl and the Floorplan section of doc/plan.rst. The sign-off command itself ran in a
checkout of 0c0f94c, and the own checks in one of 920f6fb; neither reads the flow's comments.

Cause and fix
-------------

On r45's GDS the net ``u_capture/net24178`` to ``A_ADDR[1]`` of ``u_cap1`` read 230.7 against 200 on Metal4 in the
strict copy of the kit's antenna deck (``make antenna-gds``). Its diode stood 41 um from the pin, but the router had
joined the diode and the net's driver to the pin's side only through a Metal5 hop, above a 409 um Metal4 trunk to the
net's far load (runs/r45_antenna_build.rst). Placing diodes cannot choose the metal that joins them.

In 920f6fb the ECO stage runs ``scripts/sram_pin_join.py`` on its first round's routed database. The script follows
each SRAM input's wiring level by level until a diode or driver joins, and divides that metal by the LEF's gate area;
it does not see the SRAM's own wire, so a pin fails at 100, half the kit's limit. Each pin over that bound gets a
``sg13g2_buf_2`` at the pin in the second round (legalised beside the halo), driving the pin and the pin's nearest
diode, so the pin's net is only as long as the way to the buffer. The stage runs the script again on the second
round's database and stops if any pin is still over the bound.

ECO stage
---------

The first round was r45's: setup +0.267 ns and hold +0.049 ns on the stage's extraction before its edits, 218 cells
and 410 nets changed, 15 SRAM pin buffers, 1 new SRAM diode, and antenna rounds on 40 and then 2 nets. On its
database the join check found three pins:

.. code-block:: text

   SRAM pins joined high on .../eco/5_route_eco_first.odb: 3 {u_capture/u_cap1/u_macro/A_ADDR[1]}
       u_trace/u_trace1/u_macro/A_BIST_WEN u_trace/u_trace2/u_macro/A_BIST_WEN
   SRAM pin join: u_capture/u_cap1/u_macro/A_ADDR[1] and 1 diode behind eco_sram_join_buf_0
   SRAM pin join: u_trace/u_trace1/u_macro/A_BIST_WEN and 1 diode behind eco_sram_join_buf_1
   SRAM pin join: u_trace/u_trace2/u_macro/A_BIST_WEN and 1 diode behind eco_sram_join_buf_2

No SRAM output read over 93% of its limit on routed wires. The second round changed 3 cells and 5 nets, destroyed
2 wires, routed with 0 violations in about 6 minutes and needed no antenna round; its join check found 0 pins.
``eco_sram_join_buf_0`` stands at (395.04, 979.02) um, 47 um east of ``A_ADDR[1]``, and drives the pin and
``sram_diode_357``; the far load in ``u_cap0``'s logic stays on ``u_capture/net24178``, behind the buffer. The stage
with finishing took 69 minutes.

.. list-table::
   :header-rows: 1

   * - on the stage's extraction, after its edits
     - r46
     - r45
   * - setup, hold
     - +0.252 ns, +0.042 ns
     - +0.252 ns, +0.042 ns
   * - slew and capacitance violators
     - 0, 0
     - 0, 0
   * - clk_dec port registers from the mean (func, slow)
     - 0.353 ns after, 0.025 ns before (bound 0.5 ns)
     - the same
   * - clock buffers serving only gates that stop in fallback
     - 0 of 1,996
     - 0 of 1,996
   * - routing check
     - 0 nets without wiring, 0 router violations
     - the same

Sign-off
--------

``signoff run signoff/bharani.toml --record`` (``make signoff-command SIGNOFF_ARGS=--record``): **SIGNOFF PASS**,
30 checks passed, frozen, rebuilt, levels and record not applicable. runs/signoff.csv was renewed; against r45 only
the cell area (1.67773e6 um2), power (104.761 mW), setup (0.252007 ns) and wire length (5.2343e6 um) moved, in their
last digits.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 123 s
   PASS  slack        51 of 51 items passed, 823 s
   PASS  routing      6 of 6 items passed, 1504 s
   SIGNOFF PASS bharani: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - r46
     - r45
   * - setup (func, slow)
     - +0.252 ns, ``d_re_booth[1]`` to ``pe[1]`` of stream 0
     - the same
   * - hold (func, fast)
     - +0.079 ns, the ``clk_dec`` reset synchronizer to the scan input of ``u_mbist/u_portb/bist_addr[5]``
     - the same
   * - port-register skew
     - 0.337 ns ``clk_dec`` (func, slow); 0.405 ns worst (``clk_sym``, test modes, slow)
     - 0.337 ns; 0.404 ns
   * - clock-pin slew at typical
     - 102.99 ps
     - 102.99 ps
   * - static IR drop, VDD and VSS
     - 0.66% and 0.65% (7.87 and 7.84 mV) at 104.76 mW
     - the same
   * - worst SRAM input slew, output load (slow)
     - 0.529 ns against 0.595 ns, 58.76 fF against 64 fF
     - the same

Antenna ratios on the GDS
-------------------------

``make antenna-gds`` on r46's final GDS took 1,846 s on four threads and passed:

.. code-block:: text

   info  31 of 31 rules in the report, 0 items
   ANTENNA GDS PASS  no gate over the limit in any of 31 rules

``make sram-pin-join`` on the final database passed:

.. code-block:: text

   info  1880 SRAM input pins read, worst ratio 57.5 at u_obuf/u_obuf_s1_b0/u_macro/B_ADDR[4]
   SRAM PIN JOIN PASS  every SRAM input meets a diode or driver within a ratio of 100.0

Own checks
----------

All ran within ``make signoff`` in the checkout of 920f6fb, on the final database and netlist. That run's own
sign-off command was stopped at its start, since without the lock folder beside that checkout it compares no lock,
and ran instead in the checkout of 0c0f94c (above); so that ``make signoff`` exited nonzero, and every own check in
it passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-extraction-check``
     - pass, 6 extractions read with no STA-1650 or STA-1648 warning (r45: 4, without the second round)
   * - ``check-floorplan-final``
     - pass, 158 of 158
   * - ``clock-tree-check``, ``clock-fallback-check`` and their bad cases
     - pass; 0 of 1,996 clock buffers serve only gates that stop in fallback
   * - ``scan-shift``
     - pass, 8 chains (743 x5, 742, 647, 464 flops)
   * - ``reset-x``
     - pass, 15 outputs known at 8 snapshots and 3786 edges
   * - ``power``
     - pass; full load 92.086 mW of standard cells, idle 2.4%, fallback 58.9%, 5,493 of 5,568 flops gated, idle SRAM
       power 1.628 uW (estimates)
   * - ``bist-gates`` (seed 1), ``bist-gates-faulty``
     - pass, ``bist_fail`` low with good memories; ``bist_fail`` rises with the faulty port-B model
   * - ``stream-off-gates``
     - pass, 32 checks on each of the three netlist runs
   * - ``views-check``, ``views-ports``
     - pass, 37 of 37; 9 of 9 corners and modes
   * - ``chip-timing``, ``chip-timing-bad``
     - pass, 432 of 432; the bad model fails 247 of 432
   * - ``scan-enable-timing``
     - worst slack +0.276 ns (hold, fast, ``u_commit_sym/cfg[237]`` scan enable)
   * - ``sram-pin-join``
     - pass, worst 57.5 (above)
   * - ``antenna-gds``
     - pass, 0 items in 31 rules (above)

``make ir-map`` then drew doc/images/ir_vdd.png and ir_vss.png, and ``make picture-routed`` doc/images/routed.png,
from this build.

Not run on r46: a release run, and ``make ci`` as a whole on its build.
