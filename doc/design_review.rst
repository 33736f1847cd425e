Design review
=============

The architecture was reviewed before any design work, against the requirements and the plan only, and the specification was reviewed again in the same way.
Each fault below was shown with a concrete failing case, and the fix is part of the specification.
The testbench runs named here all pass on the RTL in sign-off's bench check of r17.
The flow runs and sign-off checks named are those of the run table, and a row whose target is still missed says so.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - With e = z - d, one tap at x = 1, d = 1 and W = 0.9 moves W away from 1, and the error grows as (1 + mu)^k. A model with the same formula agrees, so bit-exact comparison cannot see it.
     - serious
     - e = d - z, turned back into the equalizer frame, and the specification gives a convergence bar.
     - workload run (slicer error power falls from a perturbed start)
   * - DR-2
     - Continuous capture rewrote a memory every 1,024 symbols (9.75 us), while reading both over the bridge takes about 225 us, so the host got a mix of blocks.
     - serious
     - Continuous capture rearms only after RELEASE, and a read of a memory being written gets ERROR at once.
     - bus run
   * - DR-3
     - With the bus idle the ``clk_fab`` root stayed closed, so the configuration request after a symbol reset, ``bist_start`` and the capture interrupt waited on a stopped clock. The BIST port-B pass had no ``clk_dec``.
     - serious
     - Each root also opens while a request, event or reset export from another domain, or ``bist_start``, is pending.
     - resets run (symbol reset, bus idle), bist run (start by pin, bus idle), bus run (capture interrupt, bus idle)
   * - DR-4
     - Two output banks 80 um apart with 40 um halos left no rows for the about 750 pins that face the channel.
     - serious
     - 160 um channels with 10 um halos on the channel side leave 140 um of rows, and the east block grows to about 1,000 um.
     - global route: no overflow from the first placed design on (r07) to the final build (r17), with the congestion map of r11 in doc/images/congestion.png
   * - DR-5
     - Two stages added ahead of the receive rotators would make the true latency 15 while the sample gaps at the ports stay 13 and 9.
     - serious
     - Exactly one register between the ports and the receive rotator products, checked in the RTL, and the testbench prints the larger gap.
     - loop run (``FIGURE loop_latency_cycles`` = 13)
   * - DR-6
     - With both banks held by the reader, a symbol reset cleared only the writer, which then wrote bank 0 while port B read it.
     - serious
     - After a reset of either domain the hand-over restarts at both ends, and the writer drops and counts until the reader has returned its banks.
     - resets run (symbol and decoder reset in mid-traffic, ready low)
   * - DR-7
     - March C- ends on a read of 0, so a stuck port-B address bit or a port-B data bit stuck at 0 passed. A start during traffic collided with a capture write and with a bank being read.
     - serious
     - Address-unique pattern and complement through port A and back through port B. BIST starts only with writers, capture, trace and bridge held and the banks returned, with MEN low around every BIST_EN change.
     - bist run, which passes on the RTL and in sign-off's gate-level run of r17's final netlist; the planted port-B fault of tests/faults fails it (sign-off faults check, r17), and ``make bist-gates-faulty`` raises ``bist_fail`` on r17's final netlist
   * - DR-8
     - After a fallback commit, stream 1's gated detector kept its last error, and the map fed it to three loops, so an NCO frequency ramped. The partial bank was never handed over.
     - serious
     - The disabled stream's error is 0 at the map input, the partial bank is handed over first, and a stream switched on starts from cleared state.
     - fallback run
   * - DR-9
     - A 1 ns pulse on ``rst_dec_n`` could be missed by ``clk_sym``, which left bank 0 with the reader and lost about 46% of words. ``clk_fab`` missed about a quarter of short symbol resets.
     - serious
     - Each domain holds its exported reset for 8 of its own cycles after release, at least 64 ns.
     - resets run (1 ns pulse on each reset)
   * - DR-10
     - ``ant_valid`` ended at the root gate latch and an ungated counter as well as the gated input registers, a spread of about 1.4 ns against the 300 ps port-skew bar. The AHB address phase had the same fault.
     - serious
     - Port registers sit on one always-on branch balanced to the gated leaves, and the roots open from registered port signals.
     - sign-off clocks check (port skew): passes for ``clk_sym`` and ``clk_fab`` in r13, r14 and r17. ``clk_dec`` is open at 0.626 ns against 0.5 ns on 32 of 78 port registers in r17 (0.711 ns in r14), and its cause is not yet recorded
   * - DR-11
     - Counted in multiplier bit-products, fallback stopped only 28% of the arithmetic and landed at about 72 to 78% of full load.
     - serious
     - Gates per map column, LMS on row 0 only, the TX1 loop, NCO and trace stopped, and stream 1's writer and reader stopped.
     - per-unit power estimate at placement (power_early), which led to the operand isolation listed under closure. Fallback is 60.1% on the final database of r17 and stays open (runs r17 and r17 power)
   * - DR-12
     - The kit has no full-adder cell, so the multipliers alone need about 30,000 cells, about 46,000 logic cells and 730,000 um2 in all, against the 560,000 um2 planned.
     - serious
     - The specification gives the area range, and the outline follows the synthesized area at RTL freeze.
     - first synthesis (r02, 134,644 logic cells), which led to the corrected size listed under closure
   * - DR-13
     - Choosing the engine count by cell count was taken for logic added to reach a size.
     - minor
     - No change. The requirements make the engine count the sizing parameter, and a second engine halves the refresh interval. The specification gives the adaptation speed of both values.
     - first synthesis of both values (r02 and r09)

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-14
     - A short gap in ``ant_valid`` handed over a nearly empty bank while the reader still held the other, so the writer had no bank and lost about 200 words with the decoder ready.
     - serious
     - On the 16-cycle timeout the bank is handed over only when the other bank is free, else the writer keeps filling it. ``clk_sym`` stays open while a hand-over waits.
     - backpressure run (the gaps case with the decoder ready loses no word) and gaps run
   * - DR-15
     - A root gate woken from a synchronizer first stage could see a metastable enable and pass a runt clock pulse.
     - serious
     - Both stages of every synchronizer that feeds a root enable run ungated, and the enable is registered after the OR.
     - sign-off crossings check (passes in r13 and r17, and in the second run of r14)
   * - DR-16
     - Switching a stream off and on cleared its writer, which then wrote into a bank that the reader was still reading.
     - serious
     - The writer keeps its bank pointer and ownership across off and on, and only the reset restart handshake clears them.
     - fallback run
   * - DR-17
     - A fabric reset during a commit cleared the register file while it was copied, so the running configuration mixed old, new and default values.
     - serious
     - The copy goes into a shadow set, which becomes active only if the synchronized fabric reset export stays clear for 4 ``clk_sym`` cycles.
     - resets run (fabric reset at a commit, model comparison)
   * - DR-18
     - After its own reset an idle domain had no clock to finish its reset sequence, so the symbol side never fetched its configuration.
     - serious
     - Each root is held open by its own reset until its export ends, and for ``clk_sym`` until the configuration is loaded.
     - resets run (symbol reset with the bus and samples idle)

Changes during closure
----------------------

Three changes after the specification review altered what the specification promises.
Each was made for a failing run or test named below and is checked by the runs named last.
No separate review of them, like the two above, is recorded.
The other RTL changes of closure (the Booth-digit decisions at edge 7, the local copies of the stream enable and the slot counter, and the operand arrays of the LMS engine) keep every loaded value and change no architecture, so they have no row.

.. list-table::
   :header-rows: 1
   :widths: 9 31 9 31 20

   * - Change
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - BIST hold
     - Under BIST, bridge reads of the symbol-side registers were answered OKAY while the hold stood, and words of samples still in the pipeline at the hold were counted as dropped. After a run, words that met a writer still in its restart were dropped, and the result crossing, synchronized on gated clocks, kept ``clk_dec`` open.
     - serious
     - Every bridge access gets ERROR while BIST holds the bridge. Words in flight at the hold are lost without count or flag. Samples are ignored until both writers have restarted after the run. The result crossing synchronizes on the ungated clocks.
     - bist run (ERROR during a run, no word dropped or flagged around a run under traffic). No run checks that ``clk_dec`` closes after a run
   * - Operand isolation
     - In fallback, equalizer row 1 took 6.24 mW of the 51.2 mW estimate with its gates closed, because its multipliers take x straight from the receive rotators, which keep running for stream 0, so fallback stood at 66.2% of full load on the placed design (power_early).
     - serious
     - Each equalizer row and each LMS engine forces its x operands to zero while its stream is off, so no loaded value changes (specification, section Second-level gates).
     - fallback run (model comparison); fallback at 57.1% on the placed design (r10) and 60.1% on the final database of r17, which stays open (runs r17 and r17 power)
   * - Planned size and outline
     - First synthesis gave 134,644 logic cells (r02) against the estimate of 32,000 and its ceiling of 64,000, and Booth products, which cut the count, missed the period by 3.4 ns after repair (r09).
     - serious
     - The planned size is corrected to about 137,000 logic cells and the ceiling to 275,000, synthesis may hold 1.5 times the planned size, and the outline is fixed at RTL freeze at 2,532.96 x 1,697.22 um (specification, sections Size and Floorplan). The logic is unchanged, because the size is set by the products that the function needs.
     - r17: 137,289 logic cells by sign-off's count and a die of 4,298,990 um2. No sign-off run recorded here has used the corrected limits yet

Clock structure
---------------

The clock structure of the Clock tree section was reviewed in two steps, against the requirements and the plan only.
The first review covered the plan of the work (DR-19 to DR-23), and the second the specification's Clock tree section.
r30 is the first build with the structure (runs/r30_clock_structure.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-19
     - Taking all 3.7 mW of latency padding out was expected to bring fallback to about 58.5%. With the port-side padding of release 1.0 kept (1.3 mW in every mode), the rest saves 2.4 mW in both states and stream 1's stopped gates 0.05 mW more in fallback, so 97.87 mW at 60.2% lands at about 59.15%, not 58.5%.
     - serious
     - The target is at most 59.5%, and a budget of the saving in every mode, the saving in fallback only and the added cost is written before any tree is routed, with the stream-1 split shown on a placed copy.
     - budget in the trial record of the clock structure (r29); r30 at the clock-tree stage: 58.9% (estimate); the release build's power figures
   * - DR-20
     - Stream 1's reader registers ``fifo_count``, ``read_pointer`` and ``transfer_seen`` load from ``dec1_ready`` and are clocked through the reader gate, so they are port registers inside a subtree that stops in fallback. Release 1.0's worst setup path ends there (+0.089 ns) and its ``clk_dec`` port skew lies 17 ps inside 0.45 ns.
     - serious
     - Such registers take copies of their gates on the port branch, counted as running in fallback (specification, section Clock tree).
     - the tree script's branch check on every build (passed in r30, with copies of the ``clk_dec`` root gate and both reader gates); sign-off's clocks and slack checks on the build that carries the structure (r30)
   * - DR-21
     - With stream 1 off and BIST started, a stream-level gate enabled by the stream enable alone would stop the clocks that March C- and the port-B pass need on stream 1's buffers, and every BIST run of the testbench starts with both streams on.
     - serious
     - The RTL has no such gate: stream 1's writer, reader and banks keep their own gates, whose enables hold the BIST and restart terms (interface notes, BIST and restarts with stream 1 off). A project test covers both cases.
     - ``make stream-off`` on the RTL and ``make stream-off-gates`` on the final netlist, good and faulty memories; ``make stream-off-bad`` fails on two patched copies of the RTL
   * - DR-22
     - The mutants stand at 26 of 30, the bar, and a new RTL gate would change the draw, while the locked bench could not answer a new survivor.
     - serious
     - The structure is built in the flow from copies of existing gates, branches and padding, and the RTL is unchanged.
     - the mutants check of the build that carries the structure (r30); the RTL is unchanged since release 1.0
   * - DR-23
     - Global-route estimates read clock-pin slew and ``clk_dec`` skew 90 to 120 ps away from sign-off (536 ps against 418 ps, 0.713 ns against 0.626 ns in r19), more than the new 10 ps slew and 50 ps skew margins, and the ECO stage's clock thresholds were set for 150 ps.
     - minor
     - The margins are confirmed on a routed trial with sign-off's extraction at the typical corner, and the ECO stage's clock thresholds are set for 140 ps.
     - sign-off's clocks and slack checks, with its own extraction, on r30's routed database
   * - DR-24
     - The Clock tree section counted a clock gate whose latch captures an input as a port register. Every gate's test enable is on ``scan_en``, and ``scan_mode`` bypasses the reset synchronizers, so read that way every gate and every resettable flop would be a port register, and the root gate could not stay on the trunk.
     - serious
     - A port register is a flop on a functional port path with ``scan_en`` and ``scan_mode`` held at 0 and the resets bounded by their maximum delay, and a gate is not counted, as sign-off counts (42, 78 and 412 in release 1.0's sign-off run). The tree script counts the same way.
     - the tree script's counts (42, 78 and 412 in r30), sign-off's clocks check on r30
   * - DR-25
     - In the shift and capture modes each chain's first and last flop are port registers, held to 1.2 ns from the mean. With chains reordered after the tree, ends could land anywhere: in the first trial tree chain 6's ends read 1.85 and 2.47 ns and chain 7's 0.71 ns against port means of about 3.2 and 3.1 ns at the slow corner (estimates).
     - serious
     - After the tree, the reorder starts and ends each chain on the flops whose arrival lies nearest the port mean of their clock at both corners, never ending on a synchronizer's first stage. Adding the stitcher's ends to the port branch instead (third trial tree) drew branch wires across the die, and one end still read 0.66 ns off the mean. The flow's constraints give ``scan_in`` and ``scan_out`` port delays, so a chain end is a port register in the functional mode as well: a trial that chose ends by distance to the scan ports ended chain 7 on ``u_clock_control/fab_export_count[0]``, off the branch at 2.8 ns from the mean, and the tree check stopped it.
     - the tree script's test-mode port check with the chain ends, on every build; sign-off's clocks check in the shift and capture modes on the build that carries the structure
   * - DR-26
     - The specification listed stream 1's writer and reader among the units stopped in fallback. Read that way, a BIST run in fallback would wait for a writer restart that cannot happen, a decoder reset in fallback would leave writer 1's bank pointer stale, and a bank handed over at switch-off would never be read.
     - serious
     - No RTL change: the writer, reader and bank gates hold the BIST and restart terms and no stream enable term, so they close in fallback only because no word arrives. The specification now says so (Second-level gates), and the interface notes describe both runs.
     - ``make stream-off`` (RTL) and ``make stream-off-gates`` (release 1.0's final netlist), good and faulty memories
   * - DR-27
     - With one LMS engine in fallback, the engine's copy of the slot counter was thought to sit behind the engine gate, so it would stop at 2 while the counter ran on, and row 0 would use row 1's operand selects.
     - none
     - No fault: the copy runs on the same root clock, step and clear as the counter, and the engine gate covers only the gradient registers. The RTL's own simulation check compares them on every edge.
     - ``make review-cases`` (copy equals the counter on every edge in fallback, row 0 adapts, row 1 holds); ``make review-cases-bad`` shows the case failing with the copy moved behind the gate
   * - DR-28
     - A switch-on committed while ``ant_valid`` is low was thought to miss its clears, because stream 1's detector, LMS and TX1 loop gates would open only on a stage valid bit, so the first ``dec1`` word could carry lock 1.
     - none
     - No fault: every register that switch-on clears has the clear in its own gate enable, and the commit holds the ``clk_sym`` root open at the activation edge.
     - ``make review-cases`` (C, lock and the TX1 loop cleared, first ``dec1`` word with lock 0); ``make review-cases-bad`` shows the case failing with the clear terms removed
   * - DR-29
     - The tree script checks port skew on placement estimates against the sign-off bound itself, so a register that reads just inside the bound there could fail at sign-off.
     - serious
     - Worse than reviewed: sign-off measures each port register from the mean arrival of every register of its clock, and the script measured from the port registers' own mean. r30 passed the script's check (``clk_dec`` 0.145 ns) and failed sign-off at 1.688 ns, with the estimates reading the branch 1.06 ns earlier than sign-off. The check now measures as sign-off does, and the branch buffer is ``sg13g2_buf_16`` (the ``sg13g2_buf_2`` took 0.98 ns at sign-off).
     - sign-off's clocks check on r30 (1.688 ns, failed) and r31 (1.109 ns, failed: the fix is not complete)
   * - DR-30
     - The test-mode constraints listed ``scan_en`` among the ``clk_fab`` inputs. With its case analysis taken out, the paths into chains 0 to 6 (5,104 of the 5,568 scan-enable pins) would be ``clk_fab`` to ``clk_sym`` and ``clk_dec`` crossings, which carry a 40 ns bound and no hold check. At the fast corner the input counts from 0.899 ns while the latest ``clk_sym`` sink lies at 1.838 ns, so a short branch could miss hold unseen.
     - serious
     - ``scan_en`` is free in both test modes and has an input delay on each test clock, so every scan-enable pin is timed against its own clock, setup and hold.
     - sign-off's slack check in the shift and capture modes, with the worst ``scan_en`` slack per clock in the run record
   * - DR-31
     - Timed as an ordinary input, ``scan_en`` would make every flop a register on a port path, which sign-off's clock check holds within 1.2 ns of its clock's mean arrival in the test modes. The trunk leaves the ``clk_sym`` sinks 0.886 to 4.306 ns at the slow corner, 3.4 ns apart, and no buffering on ``scan_en`` can move clock arrivals.
     - serious
     - ``scan_en`` is bounded by ``set_max_delay`` of one test period and ``set_min_delay`` of 0 from the port, without ``-ignore_clock_latency``, so each pin's own clock arrival is the capture edge. The constraints give the reason. The port-register skew keeps release 1.1's scope.
     - sign-off's clocks and slack checks in the shift and capture modes
   * - DR-32
     - A chip's sign-off reads a hardened block as one Liberty file per corner for every mode. A late and early pair read with ``-max`` and ``-min`` would be half read there: the chip would keep the late file alone, which is the +5.479 ns hold optimism of ``ahb_hrdata[12]`` at the slow corner. A model of the functional mode alone leaves ``scan_en`` without arcs in the test modes.
     - serious
     - One model per corner, written from flat timing of the final netlist with SPEF: setup arcs from the latest data and the earliest clock, hold arcs from the earliest data and the latest clock, a latest and an earliest clock-to-output arc for each output, the block's 5% derates inside, and the test modes' arcs of ``scan_en``, ``scan_in`` and ``scan_out``.
     - ``make chip-timing``, which times a small chip netlist with the one model file and flat, and ``make chip-timing-bad``, which must fail on release 1.1's late-only model
   * - DR-33
     - OpenROAD's tree builder balances a block's clock pin to its ``max_clock_tree_path``. Release 1.1's models gave the latest sink of the whole clock, 4.306 ns on ``clk_sym`` at the slow corner against a port-register mean of 3.777 ns, and 2.831 against 2.460 ns on ``clk_dec``, so a chip balanced to them would start the antenna inputs 0.5 to 0.7 ns late, 12 to 17% of the 4.3 ns budget. A comparison of the model's arcs with flat timing cannot see it.
     - serious
     - The clock-tree paths carry the port registers' mean clock arrival, late in ``max_clock_tree_path`` and early in ``min_clock_tree_path``, and the integration notes say that the chip balances to the late figure.
     - ``make views-ports``, which compares them with the port registers' arrivals in flat timing
   * - DR-34
     - The plan let a missed target stand on the pending list while it still asked for ``signoff run --release``, which fails whenever a sign-off item is open.
     - serious
     - A project check may stand on the pending list, as fallback power did in release 1.0. If a sign-off item cannot pass, release 1.1 stays the release and no 1.2 tag is set.
     - the release run of release 1.2
