New layout for the handshake reset rule (r44)
=============================================

r44 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 211de1f with build/ empty, on six flow threads,
run up to the ECO stage. It lays out the RTL of 211de1f. The later commits change benches, the Makefile's test
targets, documents and, in 9d1f851, two scripts that only the ECO stage reads, so the flow's inputs from synthesis to
routing are those of 211de1f. The ECO stage was then run from the routed database in a checkout of 3a05c74 made
current by scripts/resume_build.py, and stopped in its second bracket (below). After the fix of 9d1f851 it ran again
from the same routed database in a checkout of 9d1f851 and stopped at its clock-tree check on routed wires. After the
fix of fcc8315 it ran a third time from the same routed database, as ``make signoff SIGNOFF_ARGS=--record`` in a
checkout of fcc8315 made current by scripts/resume_build.py, on to finishing, sign-off and the own checks: **SIGNOFF
PASS** (30 checks).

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

The setup misses at global routing are the LMS accumulator paths. On the stage's own extraction of the routed
database they are gone: the ECO stage read setup +0.223 ns and hold +0.050 ns before its edits.

ECO stage
---------

The first ECO run (checkout of 3a05c74) made its first bracket of edits: 281 cells new, resized or moved, 529 nets
changed, 15 SRAM pin buffers, two antenna rounds, and its first database written. On that bracket's extraction it
read setup +0.195 ns, hold +0.081 ns, and no slew or capacitance violator. One SRAM output, ``B_DOUT[0]`` of
``u_obuf_s0_b1``, still read over 59.5 fF (93% of the 64 fF limit) on routed wires, so the stage opened its second
bracket. There the pin repair named its new buffer and diode as the first bracket had named its own, and creating
``eco_sram_diode_0`` a second time stopped the stage with ``invalid command name "NULL"``. In 9d1f851 the repair takes a name prefix, and the second bracket's cells are named
``eco_sram_routed_*``.

To see that the fix passes that point, the second bracket was run once in a scratch session from the first bracket's
saved database, with the constraints read again there. It buffered ``B_DOUT[0]`` with ``eco_sram_routed_buf_0`` and
its diode. That scratch session is not part of the build, and its figures are not this record's.

The same scratch session then routed that buffer (0 router violations, no antenna round), read setup +0.186 ns and
hold +0.093 ns on its own extraction, with the constraints read again in that session, and stopped at the stage's clock-tree check on extracted wires:

.. code-block:: text

   Clock tree: clk_dec port registers of the functional mode at most 0.690 ns after and 0.115 ns before the mean of
   all its registers (arrival_max_rise), bounds 0.500 and 0.500
   clock tree check: 1 faults: clk_dec port registers lie 0.690 ns after the mean of all its registers in the
   functional mode (arrival_max_rise), over 0.500

clk_sym (0.080 ns) and clk_fab (0.198 ns) are within their bounds.

The second ECO run, in the build (checkout of 9d1f851, ``make signoff SIGNOFF_ARGS=--record`` from the routed
database), repeated the first bracket (281 cells new, resized or moved, 529 nets changed), buffered ``B_DOUT[0]``
with ``eco_sram_routed_buf_0`` and its diode in the second, routed it, and read setup +0.182 ns, hold +0.081 ns and
no slew or capacitance violator on its extraction. It stopped at the same check:

.. code-block:: text

   clock tree check: 1 faults: clk_dec port registers lie 0.698 ns after the mean of all its registers in the
   functional mode (arrival_max_rise), over 0.500

So r44 has no final database, and finishing, sign-off and the own checks did not run.

clk_dec port registers on routed wires
--------------------------------------

Read in scratch sessions with the stage's constraints and extraction, at the slow corner (``arrival_max_rise``),
as the distance from the mean arrival of all 647 clk_dec registers. Before the ECO stage: on 5_route_pre_eco.odb
with the stage's first extraction, without the stage's fallback edits, for r44 and for r43 alike. After: on the
first bracket's database with its extraction.

.. list-table::
   :header-rows: 1

   * - port registers (78)
     - clock path
     - before the ECO stage
     - after the first bracket
     - r43, before its ECO stage
   * - stream 0 reader ``valid`` (ungated)
     - the port branch's direct buffer at (2193, 1035) um, then a leaf buffer at (2208, 616) um, across the east
       SRAM column
     - +0.515 ns
     - +0.446 ns
     - +0.060 ns
   * - stream 1 reader ``valid`` (ungated)
     - the same direct buffer, then a leaf buffer beside it
     - -0.052 ns
     - -0.115 ns
     - -0.519 ns
   * - readers' ``fifo_count``, ``read_pointer``, ``transfer_seen`` (12)
     - the copy of the root gate at (1770, 843) um, 314 um west of its driver and 460 um west of its one load, then
       the copies of the reader gates
     - -0.18 to +0.26 ns
     - +0.63 to +0.69 ns
     - -0.30 to +0.13 ns
   * - readers' ``data`` (64)
     - the reader data gates ``_990_`` and ``_1014_``
     - -0.30 to -0.09 ns
     - +0.38 to +0.45 ns
     - -0.46 to -0.21 ns

- r43 has the same structure, with the stream 0 ``valid`` register's leaf buffer also across the SRAM column, and
  its ECO stage added only 2 padding buffers on clk_dec. In r44 the tree stage's balance put 9 padding buffers above
  the ungated port registers (8, then 1, at ``clock_port_clk_dec_direct``), against 5 in r43 (4, then 1). The
  path to the stream 0 ``valid`` register is 0.35 ns slower than in r43 at the slow corner (3.089 against
  2.736 ns), while the mean of all clk_dec registers is 0.10 ns earlier (2.574 against 2.676 ns).
- Before any edit, the stream 0 ``valid`` register already lay 0.515 ns after the mean, over the 0.5 ns bound, and
  padding can only delay. The stage's balance therefore moved the other port registers towards it and expected a
  worst distance of 0.516 ns behind 14 padding buffers (7 at the input of the root gate's copy, 1 at stream 1's
  reader gate copy, 6 at stream 0's data gate).
- Routed and extracted, the readers' control registers, below 8 of those buffers, read 0.63 to 0.69 ns after the
  mean, 0.17 ns more than the worst that the balance expected. Why the buffers came out slower than the balance's
  step of 0.135 ns a buffer was not read.
- The root gate's copy was placed at the centre of its loads when the tree was built: the copies of the two reader
  gates, at (2196, 597) and (2251, 1085) um, so (2224, 841) um, in the channel between the SRAMs ``u_obuf_s0_b1``
  and ``u_obuf_s1_b0`` (x from 1819 to 2521 um). Legalisation moved it to (1770, 843) um, just west of that SRAM
  column, while its driver and its one load after the tree stand at (2084, 654) and (2230, 654) um. In r43 the same
  copy stood at (2097, 1036) um, near both.
- The stream 0 ``valid`` register hangs from a direct buffer north of the SRAM block through about 420 um of leaf
  wire. That wire's extracted delay is what the tree stage's placement estimates missed.

These are readings of scratch sessions, not of the build. One lead was tried as far as the balance's own estimate:
in a scratch copy of the ECO stage, the balance could also take out the tree stage's padding in front of each of its
points. It took none out on clk_dec and made the same choice as before, 14 buffers for an expected 0.516 ns.

The fix: two late points, in the ECO stage
------------------------------------------

A scratch copy of the ECO stage, run from the routed database to the end of its balance, listed every clk_dec port
register after the balance's padding went in. With the stream 0 ``valid`` register moved (first step below) the
balance still padded the root gate's copy by 7, and the port registers read +0.37 to +0.51 ns after the mean, with
stream 1's 32 ``data`` registers at +0.45 ns. Those hang from stream 1's data gate ``_1014_``, which stops in fallback.
The stage's fallback edits take out the 6 padding buffers in front of it and hang it from the output of the buffer of
ungated port registers, which in r43 arrived where the padding had brought the gate. In r44 that buffer has 9 padding
buffers in front of it, and its output is about 0.55 ns later. The balance can only delay, so with stream 1's data
registers fixed at +0.45 ns it placed every other port register after the mean as well, which drew the mean towards
them, and on routed wires those came out up to 0.698 ns after it.

Commit fcc8315 changes two steps of the ECO stage (doc/plan.rst, section Clock tree):

- A port register more than 0.4 ns after the mean before any edit, whose clock path below the buffer of ungated port
  registers runs more than 250 um from cell to cell, gets a buffer of its own (``eco_clock_port_clk_dec_1_direct``),
  clocked from the clock input of the nearest gate of the branch that lies behind no other gate. On r44 that is only
  the stream 0 ``valid`` register (487 um), now clocked from the clock input of stream 0's data gate ``_990_``, 41 um
  away. The tree buffer that served it alone came out.
- A gate that stops in fallback hangs from the latest net of that buffer's chain (its padding, then its output) that
  arrives no later than half a padding step after the gate's own clock input did before the edits. On r44 that is the
  net after the fifth of the 9 padding buffers, at 1.772 ns, against 1.763 ns before.

Read in a scratch session from the routed database to the end of the balance, not in the build:

.. list-table::
   :header-rows: 1

   * - clk_dec
     - ECO stage of 9d1f851
     - first step alone
     - both steps (fcc8315)
   * - worst distance from the mean before the balance
     - 0.588 ns
     - 0.745 ns
     - 0.719 ns (the moved ``valid`` register, early)
   * - padding that the balance adds
     - 14: 7 at the root gate's copy, 1 at stream 1's reader gate copy, 6 at stream 0's data gate
     - 22: 7 at the root gate's copy, 1 at stream 1's reader gate copy, 9 at the new buffer, 5 at stream 0's data
       gate
     - 13: 3 at the root gate's copy, 1 at each reader gate copy, 6 at the new buffer, 2 at stream 0's data gate
   * - worst distance that the balance expects
     - 0.516 ns
     - 0.453 ns
     - 0.080 ns
   * - port registers after the padding went in (placement estimates for the new nets)
     - not listed
     - +0.37 to +0.51 ns, stream 1 ``valid`` -0.07 ns
     - -0.03 to +0.05 ns, stream 0's reader control registers +0.18 ns

clk_sym and clk_fab get the same padding in all three (3 and 19 buffers, 0.055 and 0.192 ns expected).

On routed wires, the stage's clock-tree check run in a scratch session on the first bracket's database of the build's
third ECO run (below), with that bracket's extraction: clk_dec port registers at most 0.281 ns after and 0.062 ns
before the mean (slow corner), against 0.690 ns after in the second run's first bracket; clk_sym 0.080 ns and clk_fab
0.196 ns, as before. The check passed there.

ECO stage, third run, and sign-off
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a checkout of fcc8315 (log kept outside the repository). The stage made the
same clock edits as the scratch session: the stream 0 ``valid`` register moved to ``eco_clock_port_clk_dec_1_direct``,
stream 1's data gate hung from the net after the fifth padding buffer, and 13 padding buffers on clk_dec for 0.080 ns
expected.

.. list-table::
   :header-rows: 1

   * - step
     - second run (9d1f851)
     - third run (fcc8315)
   * - first bracket: cells new, resized or moved; nets changed
     - 281; 529
     - 171; 316
   * - first bracket: SRAM pin buffers, antenna rounds
     - 15, 2
     - 15, 2
   * - after the first bracket: setup, hold, slew and capacitance violators
     - +0.195 ns, +0.081 ns, 0, 0
     - +0.187 ns, +0.091 ns, 0, 0
   * - second bracket
     - ``B_DOUT[0]`` of ``u_obuf_s0_b1`` buffered
     - the same pin buffered
   * - after the second bracket: setup, hold, slew and capacitance violators
     - +0.182 ns, +0.081 ns, 0, 0
     - +0.174 ns, +0.091 ns, 0, 0
   * - clock-tree check on extracted wires, clk_dec port registers after the mean (slow)
     - 0.698 ns, failed
     - 0.280 ns, passed (clk_sym and clk_fab within their bounds)
   * - fallback check; routing check
     - not reached
     - 1,996 clock buffers traced, none serves only gates that stop in fallback; 0 nets without wiring, 0 router
       violations

Sign-off (signoff 1.6d) on the final database: **SIGNOFF PASS bharani: 30 passed; not applicable: frozen, rebuilt,
levels, record**. runs/signoff.csv was renewed from it.

.. list-table::
   :header-rows: 1

   * - figure
     - r43
     - r44
   * - worst setup (func, slow)
     - +0.319 ns
     - +0.174 ns, ``d_re_booth[1]`` of stream 0's slicer to ``pe[1]`` of its phase detector
   * - worst hold (fast)
     - +0.048 ns
     - +0.093 ns, stream 1's equalizer row ``clip`` to its transmit rotator's ``clip_held``
   * - port-register skew, func, slow: clk_sym, clk_dec, clk_fab
     - 0.437 ns worst over every mode and corner
     - 0.076, 0.267, 0.187 ns (bounds 0.5, 0.5, 0.6); 0.410 ns worst over every mode and corner
   * - clock-pin slew at typical
     - 100.32 ps
     - 111.73 ps
   * - static IR drop, VDD and VSS
     - 0.67%, 0.75%
     - 0.66%, 0.65% (7.87 and 7.84 mV)
   * - power over the full-load window (estimate)
     - 104.77 mW
     - 104.70 mW
   * - cell area, wirelength
     - 1,679,826 um2, 5,235,780 um
     - 1,676,800 um2, 5,232,927 um
   * - gate-level runs (sign-off's gatesim)
     - 20 of 20
     - 24 of 24 (12 runs on both netlists)

Own checks
----------

Run by the same ``make signoff``, beside sign-off, on the final database and netlist; the drop maps
(doc/images/ir_vdd.png, ir_vss.png) were drawn from its IR results. ``make signoff`` exited 2, because one own check
failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-extraction-check``
     - pass: 6 extractions read, no STA-1650 or STA-1648 warning
   * - ``make check-floorplan-final``
     - 158 passed, 0 failed
   * - ``make clock-tree-check``, ``clock-tree-bad``, ``clock-fallback-check``, ``clock-fallback-bad``,
       ``scan-follow-bad``
     - pass; the fallback check traced 1,996 clock buffers, none serving only gates that stop in fallback
   * - ``make scan-shift``
     - pass, 8 chains (743 x5, 742, 647, 464 flops)
   * - ``make reset-x``
     - pass, 15 outputs known at 8 snapshots and 3786 edges
   * - ``make power`` (estimates)
     - full load 92.052 mW of standard cells (108.220 mW with the SRAMs), idle 2.4%, fallback 58.9%, 5,493 of 5,568
       flops behind clock gates, idle SRAM power 1.628 uW
   * - ``make bist-gates``
     - **fail**: BIST passes (``bist_done`` 5 times, ``bist_fail`` never), but ``DROP0`` and ``DROP1`` read 0x5f1cf7d0
       and 0xf6480faa after BIST, the same at both reads, where 0 is expected (4 errors)
   * - ``make bist-gates-faulty``
     - pass: ``bist_fail`` rises and the run fails
   * - ``make stream-off-gates``
     - pass, 32 checks on the good netlist and on each faulty one
   * - ``make views``, ``views-check``
     - built; 37 passed, 0 failed
   * - ``make views-ports``
     - 9 of 9 corners and modes agree
   * - ``make chip-timing``, ``chip-timing-bad``
     - 432 comparisons agree; the bad model fails 245 of 432
   * - ``make scan-enable-timing``
     - ran to its end; worst slack from ``scan_en`` +0.292 ns (hold, fast, shift and capture, ``clk_sym``)

The failing run of ``make bist-gates`` was run again from the same Verilator build with only the seed of the initial
values changed, from 1 to 7 (``+verilator+seed+7``, outside the build): it passed, with 0 errors and the same five
``bist_done`` rises. Sign-off's own gate-level BIST run on this netlist passes from seeds 1, 2 and 3 and from all ones.
So under seed 1 the two drop counters appear to keep their initial values through the resets of this check's
simulation. The cause was not found. A candidate, not shown: the check's two-state flop model resets on the edge of
the reset only (``always @(posedge clk or posedge r)``), so a flop whose reset is held from time 0 and whose clock is
gated during reset keeps its initial value, which the silicon's level reset would clear. The check stays as it is, and
its failure is listed in the README.

The layout picture (doc/images/routed.png) is r44's, drawn by ``make picture-routed``.
