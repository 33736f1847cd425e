Release 1.1 rebuilt from an empty build folder (r40)
====================================================

r40 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the release commit eeeabc7 (tag v1.1), with
build/ empty at the start, so that every stage from synthesis to sign-off ran in one command. r39, the release build,
had run the ECO stage onward on the routing of r38; r40 asks whether the release rebuilds from committed files alone
and gives the same result.

Run
---

Started 06:53, ended 10:14 (203 minutes 51 seconds), six threads for the flow, nothing else beside it apart from short
sessions of ``make final-metrics-split`` (two to four threads) on r39's database during placement, the clock tree
and global route.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 06:52
   * - floorplan, grid
     - 06:54
   * - placement
     - 07:07
   * - clock tree
     - 07:21
   * - global route
     - 07:37
   * - detailed route and fill
     - 08:31
   * - ECO stage (5_4_eco)
     - 09:29
   * - finishing, final report
     - 09:38
   * - sign-off, views and the own checks
     - 10:14

Result
------

- ``signoff run`` gives **SIGNOFF PASS**, 30 checks passed; frozen, rebuilt, levels and record not applicable.
  ``--record`` wrote runs/signoff.csv again, and its content is unchanged from r39's (``git diff`` empty).
- Every PASS and FAIL line of sign-off and of the own checks, sorted and with run times taken out, equals r39's
  (runs/r39_release_build.rst). The figures of release 1.1 in the README therefore stand for r40 as well: setup
  +0.097 ns, hold +0.042 ns, clock-pin slew 105.18 ps, fallback 59.0% and idle 2.2% of full load (estimates),
  98.7% of flops gated, idle SRAM power 1.628 uW (estimate), scan shift 8 of 8 chains, BIST with good and faulty
  memories, the reset run and the floorplan check on the final database.
- ``make views-ports`` fails at every corner, as in r39 and release 1.0, and ``make signoff`` exits with 2 for it
  alone; no other target failed.

Reproduction
------------

Each stage log of r40 was compared with r38's (stages to routing) and r39's (ECO stage, finishing, report), after taking
out run times, memory figures and the checkout's path. Every log is equal line for line. The ORFS summary line of each
stage gives the database's sha1 prefix:

.. list-table::
   :header-rows: 1

   * - database
     - r38 / r39
     - r40
   * - 3_5_place_dp.odb
     - d95b12d5bf7bc50be91c
     - the same
   * - 4_1_cts.odb
     - 3cdf3c249932881adc7a
     - the same
   * - 5_1_grt.odb
     - 5d334e32ee7246a3476c
     - d13ca1dbcd1a1acefa26
   * - 5_2_route.odb
     - 57a4bc449f312b55d0c0
     - the same
   * - 5_3_fillcell.odb
     - aca807331289c5f468d3
     - the same
   * - eco/6_1_fill.odb (full sha1)
     - 16a40bf563ce2a349703891b998b0dc3668b3493
     - the same

The global-route database differs in its bytes while its log is equal and the detailed route that reads it writes an
identical database; which bytes differ was not looked into. The GDS files differ in their bytes as well; they were not
compared beyond that, and sign-off's drc and lvs checks pass on r40's.

Release run
-----------

``signoff run signoff/bharani.toml --release`` on a second clean checkout of eeeabc7, with build/ linked to r40's
build and nothing running beside it: **SIGNOFF PASS**, 31 checks passed (record among them: 17 of 17 figures agree
with runs/signoff.csv), frozen, rebuilt and levels not applicable, in 21 minutes (10:31 to 10:52).
