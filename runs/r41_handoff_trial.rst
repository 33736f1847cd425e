Hand-off views, scan enable, full-load IR and the ECO stage's extraction, tried on release 1.1's layout (r41)
==========================================================================================================

r41 tries the changes of release 1.2 on the layout of r40, which rebuilds release 1.1 bit for bit, before the release
build. Nothing here is a sign-off run: each check ran with ``signoff run --only`` into a folder of its own, and the own
checks ran by their make targets with ``VIEWS_OUT`` pointed at the trial's folders.

Constraints and power window on r40's final database
-----------------------------------------------------

The shift and capture modes now leave ``scan_en`` free, give it an input delay on each test clock and bound it from
the port by ``set_max_delay 40`` and ``set_min_delay 0`` without ``-ignore_clock_latency``. Sign-off's slack (51 of 51),
clocks (33 of 33), sdc, constrained, exceptions and crossings checks pass on r40's final database. The clocks check
does not count the scan-enable pins as port registers. ``make scan-enable-timing`` gives the worst slack from
``scan_en`` in both test modes, which agree to the picosecond:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_sym`` setup / hold
     - ``clk_dec`` setup / hold
     - ``clk_fab`` setup / hold
   * - slow
     - +16.114 / +1.520 ns
     - +14.843 / +1.753 ns
     - +17.865 / +2.736 ns
   * - typ
     - +21.348 / +0.805 ns
     - +20.518 / +0.958 ns
     - +22.283 / +1.543 ns
   * - fast
     - +24.351 / +0.454 ns
     - +23.754 / +0.558 ns
     - +24.811 / +0.929 ns

No buffering change is needed. The worst hold pin is ``u_commit_sym/cfg[231]``'s scan enable at the fast corner.

With ``[power]`` taking the full-load window (20,589.2 to 30,113.2 ns of the workload run), sign-off's power and ir
checks give:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run (r39)
     - full-load window (r41)
     - ``make power``, full load (r40)
   * - power
     - 71.95 mW
     - 105.14 mW
     - 108.671 mW
   * - of which SRAMs
     -
     - 16.207 mW
     - 16.171 mW
   * - static drop VDD / VSS
     - 0.47% / 0.53%
     - 0.624% / 0.664% (7.49 / 7.97 mV)
     -

The window is the one that ``make power`` prints for its full-load figure. The SRAM power agrees within 0.3% and the
standard cells' internal power within 0.3% (47.317 against 47.196 mW). Their switching power is 8% lower at sign-off
(41.593 against 45.283 mW), because sign-off reads extracted wires and ``make power`` placement estimates, so the
total lies 3.3% below. At 1.25 times full load the drop scales to 0.78% on VDD and 0.83% on VSS, against the
specification's 2%. The figures rest on the SRAMs' typical-only Liberty and are estimates.

ECO stage on a copy of r40's routed database
--------------------------------------------

``make eco`` ran with the new flow/eco.tcl on a copy of r40's build (64 minutes). The stage now renames the two objects
of the top module whose plain slashes the parasitics reader took for hierarchy, and reads its extraction again without
the nets that the fallback step deletes as well as those it changes::

   ECO renamed cell clone_1_u_obuf/g_stream\[0\].u_stream/u_writer/u_gate/u_icg to clone_1_u_obuf\/g_stream\[0\]...
   Clock fallback: 2 padding buffers and 2 tree buffers taken out, 1 gates moved, 4 nets changed, 4 nets deleted
   spef_without_nets: 8 nets left out of ..., 175 coupling capacitances to them kept as capacitances to ground

.. list-table::
   :header-rows: 1

   * - figure
     - r40
     - r41
   * - STA-1650 and STA-1648, ECO stage log / finishing report log
     - 464 / 84
     - 0 / 0
   * - repair decisions (``ECO`` lines other than the new ones)
     - 
     - equal to r40's
   * - slack after the stage, setup / hold
     - +0.097 / +0.042 ns
     - +0.097 / +0.042 ns
   * - sign-off slack, clocks and electrical
     - pass
     - pass: setup +0.097 ns, hold +0.042 ns, clock-pin slew 105.18 ps

``make eco-extraction-check`` passes on r41's log and fails on r40's.

Views and own checks on r41's final database
--------------------------------------------

``make views views-check views-ports chip-timing chip-timing-bad scan-enable-timing eco-extraction-check`` passed
every target (28 minutes beside the release build's first stages). The same set ran first on r40's final database,
where it found the recipe fault of ``scan-enable-timing`` that the ECO commit corrects.

- ``views-check`` 37 of 37. Each model has 114 setup, 111 hold, 111 latest and 111 earliest clock-to-output arcs, 6 of
  them (``scan_en``) from the test modes, and 6 clock-tree paths.
- ``views-ports`` 9 of 9 corners and modes. The func mode agrees to the written precision. The test modes differ by
  at most 12 ps (``ahb_hrdata[11]`` clock-to-output at slow), where the model takes the func mode's arc.
- ``chip-timing`` 432 of 432 comparisons. The largest differences, model less flat slack, are +25 ps on the setup of
  ``dec1_data`` at slow (allowance 3% of the slack) and -13 ps on the hold of the scan inputs at typical.
- ``chip-timing-bad`` fails on release 1.1's late-only model as it must: 245 of 432 comparisons, the hold of
  ``ahb_hrdata`` at slow by +4.156 ns, and no ``scan_en`` path in the model.

The port registers' mean clock arrival, which the models now carry as their clock-tree paths, against release 1.1's
latest sink (clock transition 0.05 ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow, early to late
     - typ
     - fast
     - release 1.1's ``max_clock_tree_path``, slow
   * - ``clk_sym``
     - 3.366 to 3.720 ns
     - 2.100 to 2.321 ns
     - 1.410 to 1.559 ns
     - 4.306 ns
   * - ``clk_dec``
     - 2.716 to 3.002 ns
     - 1.746 to 1.930 ns
     - 1.195 to 1.320 ns
     - 2.831 ns
   * - ``clk_fab``
     - 2.100 to 2.321 ns
     - 1.310 to 1.447 ns
     - 0.866 to 0.957 ns
     - 2.248 ns

The ``clk_dec`` port registers include the output buffers' SRAMs, which read the decoder words out, so their mean lies
later than release 1.1's estimate of 2.460 ns, which was the mean of all ``clk_dec`` registers.

Not checked here: the rest of sign-off on r41's database (drc, lvs, routing and the function checks), which the release
build runs.
