r46 repeated in one command from a clean checkout (r47)
=======================================================

r47 repeats r46 with the flow inputs of 64a4d13 in one command. A clean checkout of 64a4d13 was given a new build
folder holding only r45's results of synthesis to detailed routing (the flow variant base), made current with
``scripts/resume_build.py --commit 81084c1`` in a checkout of 81084c1, whose flow inputs up to routing equal those of
64a4d13. ``make signoff SIGNOFF_ARGS=--record`` in the checkout of 64a4d13 then ran the ECO stage, finishing,
sign-off, the views and every own check, and drew the drop maps, on six flow threads. It exited 0 after 104 minutes;
the ECO stage and finishing took 62 of them.

Same layout
-----------

The ECO stage found and buffered the same three SRAM inputs as in r46, and its check of the second round found none.
Against r46's final files:

- 6_final.def, 6_final.v and 6_final.sdc are byte for byte the same;
- 6_final.spef differs only in its ``*DATE`` line;
- 6_final.gds has the same 17,699,822 records; the 410 that differ are BGNLIB and BGNSTR records, which hold the
  library's and the cells' dates, compared record by record with a short script that was not committed.

Results
-------

.. code-block:: text

   SIGNOFF PASS bharani: 30 passed; not applicable: frozen, rebuilt, levels, record
   ANTENNA GDS PASS  no gate over the limit in any of 31 rules
   SRAM PIN JOIN PASS  every SRAM input meets a diode or driver within a ratio of 100.0
   CHIP TIMING PASS  432 comparisons agree
   PORT TIMING PASS  9 of 9 corners and modes agree

Sign-off compared the lock (3 of 3 items) and renewed runs/signoff.csv with the same values as r46, so the file did
not change; the drop maps came out the same as r46's. Every own check passed with r46's figures (runs/r46_join_eco.rst,
section Own checks); the strict antenna deck took 1,762 s.

Not run on r47: a release run.
