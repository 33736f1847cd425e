New layout for the handshake reset rule (r44)
=============================================

r44 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 211de1f with build/ empty, on six flow threads.
It lays out the RTL of 211de1f. The later commits up to this record change benches, the Makefile's test targets and
documents only, so the flow's inputs from synthesis to routing are those of 211de1f. This record was written while the
ECO stage was running, after detailed routing had ended; the run has not reached finishing or sign-off.

Cause and fix
-------------

Three handshakes could run out of step after a reset of one side, because the side leaving its reset acted on a
request or an acknowledge from before the reset, or acknowledged work that it had discarded:

- Commit. A 1 ns symbol reset while a commit's acknowledge crossed back let the fabric side complete on the old
  acknowledge while the symbol side, out of reset, copied the same request, saw it fall, discarded the copy and still
  acknowledged it. The next ``COMMIT`` then completed on that acknowledge without activation, and the configuration
  load followed as a second commit.
- Interrupt report. The first report after a short symbol reset could leave while the fabric side still answered the
  request that the reset had cut short, so an event in the first 17 ``clk_sym`` cycles after the reset was lost or
  taken twice.
- BIST port-B request. A decoder reset within about 60 ns of the request left it standing, and the decoder side
  served it after the reset: a stale port-B pass after ``bist_done`` held the readers for about 2.1 us.

In 211de1f a side that leaves its reset takes part in a handshake again only once its own reset export has ended, the
commit's symbol side acknowledges only a copy that became active, and BIST withdraws a port-B request that waits when
it sees the decoder reset export (doc/plan.rst, section Clocks and resets).

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - before the change
     - after
   * - main bench ``commit_reset`` (610 trials, 1 ns pulse 140 to 170 ns after a ``COMMIT``, ten ``clk_fab`` phases)
     - 63 of 610 fail (``make commit-reset-bad``)
     - pass, 610 of 610
   * - ``make irq-reset`` (20,328 trials)
     - 295 early events lost or taken twice on 833d94a; 515 trials fail with the export wait taken out
     - pass, lock copy at 00 at most 164.2 ns after the reset (50 MHz) and 197.6 ns (32 MHz)
   * - ``make portb-reset`` (228 trials, 1 ns and 100 ns decoder resets around the port-B request)
     - 134 of 228 fail, 99 with a stale pass after ``bist_done``
     - pass, 228 of 228, first word at most 2.64 us after ``bist_done``
   * - main bench, ``make function`` on bbed305
     - mutants 25 of 30 with the main bench alone
     - 12 of 12 runs; coverage 98.39% / 97.59%; mutants 26 of 30, 16 of 20 in control, main bench alone

Layout so far
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - r43
     - r44
   * - global route, worst setup (flow estimate)
     - -0.012 ns, 4 endpoints
     - -0.073 ns, 11 endpoints (LMS accumulator registers)
   * - global route, worst hold
     - +0.102 ns
     - +0.101 ns
   * - global route overflow
     - 0
     - 0
   * - instances after global route
     - 152,284
     - 152,055
   * - detailed route, router violations after the antenna rounds
     - 0
     - 0
   * - detailed route, antenna-violating nets, diodes placed
     - 0, 32
     - 0, 48
   * - detailed route, wirelength
     - 5,233,063 um
     - 5,227,053 um
   * - detailed route, elapsed
     -
     - 2:23:17

The setup misses at global routing are the LMS accumulator paths that the ECO stage repaired in r43 as well. Not run
yet: the ECO stage to its end, finishing, sign-off, the views and every own check on the final
database and netlist. The layout picture and the drop maps in doc/images are still those of r43.
