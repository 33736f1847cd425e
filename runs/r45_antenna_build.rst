Antenna diodes after repair (r45)
=================================

r45 is a new layout of the RTL of 211de1f, the RTL of r44, from an empty build/ on a new machine, on six flow
threads. Synthesis to placement ran as ``make synth plan floorplan place`` in a checkout of 1623a16, whose flow
inputs to placement are those of 81084c1. The clock tree and global and detailed routing ran as ``make route`` with
the flow inputs of 81084c1, and the rest as ``make signoff SIGNOFF_ARGS=--record`` from the routed database.

Cause and fix
-------------

On r44's GDS one net broke the antenna limit once the gate and wire inside the SRAMs are counted: the net
``u_capture/net24178`` to ``A_ADDR[1]`` of ``u_cap1`` read 231 against 200 on Metal4. Its name is that of a net made
by repair. The flow gave every SRAM input, and every gate on an SRAM output's net, a diode before global routing, but
repair after global routing and in the ECO stage buffers some of those nets at the pin and leaves the diode on the
driver's side. Sign-off's antenna check and the flow's own antenna rounds pass such a net.

In 81084c1 the diode step (flow/sram_diodes.tcl) pairs each such pin with a diode of its own net within 150 um, and
places a new one where none is left. It runs before global routing, again after the repairs of global routing inside
an incremental global route (flow/post_grt.tcl), and in both rounds of the ECO stage. ``make antenna-gds`` runs a
copy of the kit's antenna deck, made at run time, in which a diode or driver counts only from the metal that joins it,
on the final GDS with the SRAMs' own layouts. ``make antenna-gds-bad`` shows it failing on a gate whose diode joins
only through Metal5 (Ant.b_Metal4, ratio 394.5), which the kit's deck passes, and passing the same gate with its diode
on Metal1.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r45
   * - synthesis
     - 144,847 cells with the ten SRAMs, as in r44
   * - placement (global, resizing, detailed)
     - 16 minutes
   * - clock tree
     - 13 minutes
   * - global route
     - 18 minutes; overflow 0; worst setup -0.07 ns on the flow's estimates (r44: -0.073 ns)
   * - diodes before global routing
     - 2,292 SRAM pins, 2,292 diodes
   * - diodes after the repairs of global routing
     - 43 pins without a diode of their own net, each given one: 37 SRAM inputs on nets that repair had split
       (22 ``A_BIST_DIN``, 7 ``A_DIN``, 8 BIST address and control pins of the output buffers), and the inputs of
       6 buffers that repair had put on SRAM outputs' nets
   * - detailed route
     - 74 minutes; 0 violations after the first 30, then antenna rounds on 21, 2 and 1 nets, and 0 after the third;
       5,228,038 um of wire (r44: 5,227,053 um)

ECO stage
---------

The ECO stage read setup +0.267 ns and hold +0.049 ns on its own extraction of the routed database, before its edits.
Its first bracket changed 218 cells and 410 nets: the same clock steps as in r44 (the stream 0 reader's ``valid``
register on a buffer of its own, 487 um below the branch's buffer, and stream 1's data gate hung at 1.762 ns against
1.772 ns before), 15 SRAM pin buffers and 1 new SRAM diode, on a buffer that design repair put on ``b_dout[7]`` of
``u_obuf_s1_b0``. Its antenna rounds found 40 and then 2 nets. No SRAM output read over 93% of its limit on routed
wires, so there was no second bracket.

.. list-table::
   :header-rows: 1

   * - on the stage's extraction, after its edits
     - r45
   * - setup, hold
     - +0.252 ns, +0.042 ns
   * - slew and capacitance violators
     - 0, 0
   * - clk_dec port registers from the mean (func, slow)
     - 0.353 ns after, 0.025 ns before (bound 0.5 ns)
   * - clock buffers serving only gates that stop in fallback
     - 0 of 1,996
   * - routing check
     - 0 nets without wiring, 0 router violations

Sign-off
--------

``signoff run signoff/bharani.toml --record`` (within ``make signoff``): **SIGNOFF PASS**, 30 checks passed, frozen,
rebuilt, levels and record not applicable. runs/signoff.csv was renewed.

.. code-block:: text

   PASS  slack        51 of 51 items passed, 858 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  gatesim      24 of 24 items passed, 402 s
   SIGNOFF PASS bharani: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - r45
     - r44
   * - setup (func, slow)
     - +0.252 ns, ``d_re_booth[1]`` to ``pe[1]`` of stream 0
     - +0.174 ns, the same path
   * - hold (func, fast)
     - +0.079 ns, the ``clk_dec`` reset synchronizer to the scan input of ``u_mbist/u_portb/bist_addr[5]``
     - +0.093 ns
   * - port-register skew
     - 0.337 ns ``clk_dec`` (func, slow); 0.404 ns worst (``clk_sym``, test modes, slow)
     - 0.267 ns; 0.410 ns
   * - clock-pin slew at typical
     - 102.99 ps
     - 111.73 ps
   * - static IR drop, VDD and VSS
     - 0.66% and 0.65% (7.87 and 7.84 mV) at 104.76 mW
     - 0.66% and 0.65% at 104.70 mW
   * - wire length
     - 5.2343e6 um
     - 5.2329e6 um

Antenna ratios on the GDS
-------------------------

``make antenna-gds`` on the final GDS took 1,874 s on four threads and failed:

.. code-block:: text

   FAIL  Ant.b_Metal4: gate near (319.07, 981.17) um, ratio 230.7
   FAIL  Ant.b_Metal4: gate near (320.67, 981.17) um, ratio 230.7
   ANTENNA GDS FAIL  8 gates over the limit, 0 rules missing from the report

The two gates lie inside ``u_cap1`` (R90, pins on its east edge at x = 347.85 um), beside ``A_ADDR[1]`` at (347.85,
983.18) um, and the same pair fails on Metal5, TopMetal1 and TopMetal2 because the ratio is cumulative. The SRAM's own
GDS passes the same deck alone. The net is again ``u_capture/net24178``, and its routing in 6_final.def shows why:

- The pin climbs on Metal3 to a Metal4 trunk at x = 379.2 um that runs 409 um south to the net's far load,
  ``u_capture/u_cap0/place19234``.
- The diode ``sram_diode_357`` at (388.7, 987.15) um, 41 um from the pin, and the driver ``u_capture/wire24187`` reach
  that trunk only through a Metal5 segment from x = 379.2 to 388.8 um at y = 979.44 um.

So up to Metal4 the SRAM's input gates see the trunk with no diode or driver joined, and the diode counts only from
Metal5. The diode step places a diode beside every such pin and cannot choose the metal that joins it. The row
stands in signoff/pending. The same net was reported at 231 on r44's GDS.

Own checks
----------

All ran within ``make signoff`` on the final database and netlist, beside sign-off. ``make antenna-gds`` is the one
that failed, so ``make signoff`` exited nonzero.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-extraction-check``
     - pass, 4 extractions read with no STA-1650 or STA-1648 warning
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
   * - ``antenna-gds``
     - fail, one net (above)

Not run on r45: a release run, and ``make ci`` as a whole on its build (a clean checkout of 8edd434 passed
``.ci/run`` with an empty HOME in 22 minutes).

``make sram-pin-join``, written after this run, reads the final database in 5 s. For every SRAM input it follows the
pin's wiring level by level until a diode or driver joins, and divides that metal by the LEF's gate area. It does not
count the SRAM's own wire, so it fails a pin at 100, half the kit's limit:

.. code-block:: text

   FAIL  u_capture/u_cap1/u_macro/A_ADDR[1] on u_capture/net24178: ratio 190.2 of metal before a diode or driver
         joins (Metal2 0.7, Metal3 31.0, Metal4 158.6)
   FAIL  u_trace/u_trace1/u_macro/A_BIST_WEN on u_trace/net20986: ratio 144.1 ... (Metal2 3.6, Metal3 140.5)
   FAIL  u_trace/u_trace2/u_macro/A_BIST_WEN on u_trace/net20986: ratio 143.7 ... (Metal2 3.2, Metal3 140.5)
   SRAM PIN JOIN FAIL  3 pins over a ratio of 100.0

The first pin's 190.2 with the SRAM's own wire is the GDS check's 230.7. The two ``A_BIST_WEN`` pins pass the GDS
check, and both rows stand in signoff/pending.
