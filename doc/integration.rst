Integration notes
=================

Bharani-PNT is one flat block (``bharani``) with its own three clocks, three resets and a TopMetal1 supply.
It needs no TopMetal2, so the chip may route its TopMetal2 straps over the whole block.
Ports, registers and the ordering rules are in the interface specification, and sizes, floorplan and grid in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Edge
     - Serves
   * - ``clk_sym``
     - 9.524 ns (105 MHz)
     - west
     - antenna samples, the datapath and the memories
   * - ``clk_dec``
     - 8.0 ns (125 MHz)
     - east
     - decoder ports
   * - ``clk_fab``
     - 20.0 ns (50 MHz)
     - north
     - AHB-Lite, interrupt, BIST start and status

The three clocks are asynchronous to each other and need no phase or frequency relation.
No port uses a divided or derived clock.
The block's constraints assume setup uncertainty of 3% of each period and hold uncertainty of 50 ps, so the chip's jitter and skew up to the clock pins must fit in these.
In test modes every clock port runs at 40 ns (25 MHz).

Each root clock is gated inside the block, and the block opens it itself when something arrives, so the chip keeps all three clocks running.
Two dependencies matter at bring-up:

- after a symbol reset the block fetches its configuration over ``clk_fab``, so samples are ignored until ``clk_fab`` runs and the fabric domain is out of reset,
- after a reset of the symbol or decoder domain, words are dropped until the readers on ``clk_dec`` have finished the restart handshake.

Resets
------

``rst_sym_n``, ``rst_dec_n`` and ``rst_fab_n`` are active low and may be asserted and released in any order, each alone, with any width from 1 ns.
Each is asserted asynchronously and released through a 2-flop synchronizer on its own clock, so its clock must run for the release.
With ``scan_mode`` = 1 the synchronizers are bypassed and the pins drive the resets directly.

A fabric reset returns every register to its default, but the datapath keeps running on its last active configuration.
The host must therefore write the whole configuration again before its next commit, because a commit of the defaults switches every stream and loop off.
After a symbol reset no host action is needed, since the block loads the committed configuration with a restart.

Port timing
-----------

Budgets are the chip's share of each period, taken from the mean clock arrival at the block's port registers.
Each port is driven by ``sg13g2_buf_4`` and loads 20 fF, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 18 24

   * - Edge
     - Ports
     - Clock
     - Chip budget
     - Left in the block
   * - west
     - ``ant_valid``, ``ant_pilot``, ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q``
     - ``clk_sym``
     - input 4.3 ns
     - 4.94 ns to the input register
   * - east
     - ``dec0_data``, ``dec0_valid``, ``dec1_data``, ``dec1_valid``
     - ``clk_dec``
     - output 3.2 ns
     - 4.56 ns from the clock
   * - east
     - ``dec0_ready``, ``dec1_ready``
     - ``clk_dec``
     - input 4.8 ns
     - 2.96 ns to the output registers
   * - north
     - ``ahb_*``, ``irq``
     - ``clk_fab``
     - 10 ns each way
     - 9.4 ns
   * - south
     - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_*``
     - ``clk_fab``
     - 10 ns each way
     - 9.4 ns

The decoder outputs come straight from registers, and ``decN_ready`` enables those registers without a register of its own, which is why it gets only 2.96 ns.
In the shift and capture modes every port has 10 ns each way against the 40 ns test clock.
The reset pins are bounded by their own clock's period for the release and have no hold check.
The block's Liberty model carries its clock insertion delay, which the chip must balance against its own registers at these ports.

Supply
------

The block has five taps per rail, all on TopMetal1, with VDD and VSS side by side at each place.
Three sit on the north edge at 1/6, 1/2 and 5/6 of the block width and two on the south edge at 1/4 and 3/4.
The chip feeds every tap from its TopMetal2 straps.

The block's static drop limit is 1.6% per rail at its workload power, from the taps inward, which is the requirement of 2% at 1.25 times full load.
The chip's drop up to the taps is outside this limit and comes from the chip's own share.
The workload power and the IR map are not yet run.

Hand-off views
--------------

``make views`` builds the views from the routed database (``6_final.odb``, ``6_final.gds`` and ``6_final.sdc`` of the flow) into ``build/views``.
Each step runs in an OpenROAD session of its own on 4 threads and stops with an error when one of its inputs is missing or empty.
``VIEWS_ODB``, ``VIEWS_GDS``, ``VIEWS_SDC`` and ``VIEWS_OUT`` point the steps at another database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bharani.gds``
     - the flow's final layout, kit SRAMs merged
   * - ``bharani.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, signal pins on Metal2 and Metal3, VDD and VSS as five TopMetal1 taps each
   * - ``lib/bharani_slow.lib``, ``_typ``, ``_fast``
     - timing model of each corner from ``write_timing_model``, with VDD and VSS as pg_pins
   * - ``bharani.v``
     - final netlist without fill, tap and antenna cells, for simulation and timing
   * - ``bharani_pwr.v``
     - final netlist with supply pins and every cell, for LVS
   * - ``spef/bharani_slow.spef``, ``_typ``, ``_fast``
     - parasitics extracted by OpenRCX from the final layout
   * - ``sdc/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - constraints of each mode, resolved on the routed block

The corners are these:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal x 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal x 0.88

Parasitics come from the platform's OpenRCX rules (``rcx_patterns.rules``, the same file as the kit's ``IHP_rcx_patterns.rules``), which hold the nominal corner only.
The slow and fast SPEF take their capacitance scaled by 1.12 and 0.88, which is the spread of the kit's max and min rule sets, and sign-off's extraction does the same.
Wire resistance stays nominal at every corner.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session with only that corner's Liberty and SPEF loaded.
With several corners in one session, the fast model takes the slow corner's clock-to-output, which would hide hold misses at the chip.
The models are written from the flow's final SDC with every ``set_driving_cell`` left out, because ``write_timing_model`` counts the clock port's driver into every arc.
Clocks are propagated and their source latency is 0, so each model carries the block's own insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin), which the chip's tree must balance.
The arcs include the block's 5% derates, so the chip should leave the block instance out of its own cell derate, or the clock-to-output and insertion delays are derated twice.
``scan_en`` and ``scan_mode`` carry no arcs, since the models are of the func mode, in which both are held at 0.
SRAM timing in the models rests on the kit's SRAM Liberty, so it is an estimate.

Mode constraints
~~~~~~~~~~~~~~~~

Each mode's SDC is sourced on the routed block with the slow and fast corners and their SPEF loaded, and written out by ``write_sdc``, so it needs no helper script.
The port delays count from the clock pin of the register nearest the mean clock arrival (``-reference_pin``), as the port budgets above do.
These files therefore apply to the netlist with its SPEF.
A chip that reads the Liberty models times the ports from the models' arcs instead, which count from the block's clock pins.

Checks
~~~~~~

``make views-check`` reads the abstract and the three models and fails unless all of the following hold:

- the macro is of class BLOCK, with VDD and VSS on TopMetal1 only and five taps each,
- every signal pin lies on Metal2 to Metal5 and has a direction,
- each model has the LEF's signal pins with the same directions, and VDD and VSS as primary power and ground pg_pins,
- each model's nominal voltage and temperature are its corner's,
- the three models have the same arcs, every clock-to-output and clock-tree delay is longer at slow than at typ and at typ than at fast, and the median table grows by at least 5% from one corner to the next.

``make views-check-bad`` runs the check on the hand-written views in ``tests/cases/views_bad`` and passes only if the check rejects the signal pin on Metal1, the turned pin direction and the fast model that repeats the typical delays.

So far the views have been built only from the database after clock tree synthesis, with placement parasitics in place of the SPEF (``VIEWS_PARASITICS=placement``).
``make views-check`` passed on those, with 228 signal pins and 875 arcs at each corner, and slow delays 1.56 times the typical and typical 1.44 times the fast in the median table.
The GDS and SPEF steps need the routed database and have not run on this block yet, so the views of the routed block are still to be built and checked.

Scan and BIST access
--------------------

Scan is full scan in eight chains, ``scan_in[n]`` to ``scan_out[n]`` for chain n.
Chains 0 to 5 are on ``clk_sym``, chain 6 on ``clk_dec`` and chain 7 on ``clk_fab``, with 741 or 742 flops on each ``clk_sym`` chain, 639 on chain 6 and 464 on chain 7 in the current build.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - functional
   * - shift
     - 1
     - 1
     - 40 ns on all three
   * - capture
     - 1
     - 0
     - 40 ns, one domain pulsed in each pattern

In capture the chip's test controller pulses one clock domain at a time, because the crossings between domains are not timed as paths.
The SRAMs are outside the chains.

Memory BIST starts on a rising ``bist_start`` or on ``CTRL.BIST_START`` and needs all three clocks running.
It first waits until the decoder has taken every word already handed over, then runs in about 12,000 ``clk_sym`` cycles.
``bist_done`` is high from the end of a run until the next start, and ``bist_fail`` is the OR of the fail bits while ``bist_done`` is high.
``BIST_RESULT`` gives the fail bit of each memory.
Samples are ignored during the run, and the output buffers restart afterwards.
