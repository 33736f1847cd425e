Release 1.2 build (r42)
=======================

r42 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 65dd46e with build/ empty, started at 14:49 on six
flow threads. This record was written while the last own checks were still running; what had not ended is said so.

Flow
----

Placement, the clock tree, detailed routing and fill give the same databases as r38 and r40 (ORFS sha1 prefixes
d95b12d5bf7bc50be91c, 3cdf3c249932881adc7a, 57a4bc449f312b55d0c0 and aca807331289c5f468d3). The global-route database
differs in its bytes again (6dd80bb456ef3ff691a6), as r40's did, while the detailed route that reads it gives the
same database. The ECO stage's log equals r41's line for line, apart from run times and paths, and its final database
6_1_fill.odb is bit-identical to r41's (sha1 0a4413dbbc722d461f09cd914b32d5f0a7a1bb1e). The ECO stage and the
finishing report log no STA-1650 or STA-1648 warning.

Sign-off
--------

``signoff run`` gives **SIGNOFF PASS**, 30 checks passed, frozen, rebuilt, levels and record not applicable. It reads
setup +0.097 ns and hold +0.042 ns, as release 1.1, and power 105.14 mW over the full-load window. ``--record`` wrote
runs/signoff.csv again:

.. list-table::
   :header-rows: 1

   * - figure
     - r39, release 1.1
     - r42
   * - power_mw
     - 71.9476
     - 105.14
   * - exceptions
     - 35
     - 37
   * - excepted_endpoints
     - 3,330
     - 72,366
   * - timed_endpoints
     - 41,561
     - 53,115

The two new exceptions are the ``scan_en`` bounds of the test modes, which cover every scan-enable pin. Every other
figure is unchanged.

Own checks
----------

``make power`` failed in r42: its attribution of clock cells to units stopped (STA-2204) on the ECO stage's renamed
copy of stream 0's writer gate, which now belongs to the top module by name and has three inputs. The script follows
such a gate from its clock pin since 98f7307, and ``make power`` was run again on r42's build with it (see below).
Because of this failure ``make signoff`` of r42 cannot exit 0, so r42 is not the release build of release 1.2.

Passed before the record was written: eco-extraction-check, check-floorplan-final (158 of 158), the clock-tree and
fallback checks and their bad inputs, scan-follow-bad, scan-shift (8 of 8 chains), reset-x, bist-gates and
bist-gates-faulty. The views, views-check, views-ports, chip-timing, chip-timing-bad and scan-enable-timing ran after
it; since the final database is bit-identical to r41's, r41's results on that database stand for them
(runs/r41_handoff_trial.rst).

``make power`` on r42's build with 98f7307 passes: idle 2.2% and fallback 59.0% of full load (estimates), 5,493 of
5,568 flops behind clock gates (98.7%), idle SRAM power 1.628 uW, the SRAMs' leakage. views-check passed 37 of 37 on
r42's views before this record was written.

Next
----

The release build is to be run again on a commit that holds the power script's fix, as one ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout with build/ empty, followed by the release run on a second clean checkout.
