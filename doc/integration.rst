Integration notes
=================

Bharani-PNT is one flat block (``bharani``) with its own three clocks, three resets and a TopMetal1 supply.
It needs no TopMetal2, so the chip may route its TopMetal2 straps over the whole block.
Ports, registers and the ordering rules are in the interface specification, and sizes, floorplan and grid in the specification.

Pins
----

The block is 2,532.96 x 1,697.22 um.
Every signal pin is 0.2 um wide and 0.8 um deep, on Metal2 on the north and south edges and on Metal3 on the west and east edges.
Positions below are pin centres in um from the south-west corner of the block, as the abstract of r17 gives them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 28

   * - Edge
     - Ports
     - Layer
     - Position
   * - west
     - ``ant_valid``, ``ant_pilot``, ``ant0_i``, ``ant0_q``, ``clk_sym``, ``rst_sym_n``, ``ant1_i``, ``ant1_q``, in this order from south to north
     - Metal3
     - y = 722.0 to 776.2
   * - east
     - ``dec0_data``, ``dec0_valid``, ``dec0_ready``, ``clk_dec``, ``rst_dec_n``
     - Metal3
     - y = 547.3 to 635.5
   * - east
     - ``dec1_data``, ``dec1_valid``, ``dec1_ready``
     - Metal3
     - y = 1,063.4 to 1,146.6
   * - north
     - ``clk_fab``, ``rst_fab_n``, ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``, in this order from west to east
     - Metal2
     - x = 1,687.7 to 1,952.6
   * - south
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_out``, in this order from west to east
     - Metal2
     - x = 1,218.2 to 1,314.2

The supply taps are described under Supply.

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

The three clocks are asynchronous to each other and need no phase relation.
One frequency relation matters: two ``clk_fab`` periods must be shorter than eight ``clk_sym`` periods, which at 105 MHz means ``clk_fab`` above about 26 MHz.
A bridge write that the fabric side launches just before it sees a symbol reset must reach the symbol side before that reset's export ends, which lasts at least eight ``clk_sym`` cycles after release.
With a slower ``clk_fab`` such a write can be carried out after the reset although the host gets ERROR.
The resets run sweeps this case with ``clk_fab`` at 31.25 MHz.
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

Each domain can be reset alone in mid-traffic, and the others run on:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While it lasts
     - After it ends
   * - ``rst_sym_n``
     - Samples are ignored, bridge accesses get ERROR, and ``STATUS[1]`` reads 1. The readers deliver the banks they had taken.
     - Once its reset export has ended, the block fetches the register file from the fabric domain and loads it with a restart, which needs ``clk_fab`` running. Samples are taken from then on, and the writers start once the readers have acknowledged their restart.
   * - ``rst_dec_n``
     - ``dec0_valid`` and ``dec1_valid`` are 0, and the writers drop and count words.
     - Words come out once the restart handshake has ended and a bank has been handed over.
   * - ``rst_fab_n``
     - The bus sees zero-wait OKAY with read data 0, and ``irq``, ``bist_done`` and ``bist_fail`` are 0. The datapath runs on.
     - Every register holds its default, including ``BIST_RESULT``, and the fabric registers are served from the first cycle.

A fabric reset returns every register to its default, but the datapath keeps running on its last active configuration.
The host must therefore write the whole configuration again before its next commit, because a commit of the defaults switches every stream and loop off.
After a symbol reset no host action is needed, since the block loads the register file as it then stands, with a restart.
Note that this load also takes configuration writes made since the last commit, and after a fabric reset it takes the defaults.
What each reset does to every register, and the outcome of every access that meets a reset, are in the interface specification.

The testbench covers each reset alone in mid-traffic, and an access in the first cycle after each reset ends, in the resets run.
The run counts the rising edges of each clock after its reset pin rises, and fails unless each access below falls at the third edge.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Alone in mid-traffic
     - Access in the first cycle after it ends
   * - ``rst_sym_n``
     - About 340 ns with ``dec0_ready`` and ``dec1_ready`` low, probing ``STATUS`` and bridge ERROR during the reset, then a 1 ns pulse. The words, ``SAMPLES`` and ``DROP0`` and ``DROP1`` must agree afterwards.
     - After a further reset one sample is presented in the first cycle alone, with samples idle around it. ``SAMPLES`` must read 0 once the configuration load has ended, and 1 after one more sample. In mid-traffic only the counts are compared. Bridge accesses are checked at the first read of ``STATUS[1]`` = 0 and in writes swept up to the end of the reset export.
   * - ``rst_dec_n``
     - About 230 ns with ready low before the reset, then a 1 ns pulse, both while samples arrive.
     - Ready is high in the first cycle after both, and ``dec0_valid`` and ``dec1_valid`` must be low there. No word of a sample that arrived more than ten cycles before the reset may come out after it, and every word that follows is compared with the model.
   * - ``rst_fab_n``
     - About 380 ns and a 1 ns pulse while samples arrive, 100 ns right behind a commit, and four resets of 62 ns while samples arrive.
     - An ``ID`` read after the 380 ns reset and an ``IRQ_ENABLE`` write after the 1 ns pulse are served. After the 62 ns resets a ``STATUS`` read must show bits 1 and 2 set, and a bridge read of ``SAMPLES``, a bridge write of ``TRACE_CTRL`` and a ``BIST_RESULT`` read must get ERROR, while the same accesses made later are served and ``RUN`` stays 0. A ``COMMIT`` in the first cycle, with samples idle, must read as pending and end with commit done.

Port timing
-----------

The chip's share of each period in the func mode is given below, taken from the mean clock arrival at the block's port registers.
How the shares follow from the requirements, and what they leave to the block, is in the specification, section Port budgets.
Each port is driven by ``sg13g2_buf_4`` and loads 20 fF, and every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 28

   * - Edge
     - Ports
     - Clock
     - Chip budget
   * - west
     - ``ant_valid``, ``ant_pilot``, ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q``
     - ``clk_sym``
     - input 4.3 ns
   * - east
     - ``dec0_data``, ``dec0_valid``, ``dec1_data``, ``dec1_valid``
     - ``clk_dec``
     - output 3.2 ns
   * - east
     - ``dec0_ready``, ``dec1_ready``
     - ``clk_dec``
     - input 4.8 ns
   * - north
     - ``ahb_*``, ``irq``
     - ``clk_fab``
     - 10 ns each way
   * - south
     - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_*``
     - ``clk_fab``
     - 10 ns each way

In the shift and capture modes every port has 10 ns each way against the 40 ns test clock, on the clock of its domain (``scan_in[n]`` and ``scan_out[n]`` on the clock of chain n).
The reset pins are bounded by their own clock's period for the release and have no hold check.
The block's Liberty model carries its clock insertion delay, which the chip must balance against its own registers at these ports.

The port registers' mean clock arrival is the latency that the chip's tree must balance at each interface. On the final database of r39, release 1.1, sign-off's clocks check reads these means, and the models carry the clock-tree delays beside them (``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, the block's earliest and latest sink); the SRAM clock pins rest on the kit's typical-only SRAM model, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers' mean arrival, slow / typ / fast
     - Model's clock-tree delay, earliest to latest, slow
     - typ
     - fast
   * - ``clk_sym``
     - 3.777 / 2.346 / 1.554 ns
     - 0.886 to 4.306 ns
     - 0.575 to 2.722 ns
     - 0.398 to 1.838 ns
   * - ``clk_dec``
     - 2.460 / 1.548 / 1.029 ns
     - 0.505 to 2.831 ns
     - 0.327 to 1.855 ns
     - 0.229 to 1.289 ns
   * - ``clk_fab``
     - 2.238 / 1.382 / 0.899 ns
     - 0.378 to 2.248 ns
     - 0.245 to 1.398 ns
     - 0.172 to 0.935 ns

Supply
------

The block has five taps per rail, all on TopMetal1, with VDD and VSS side by side at each place.
Three sit on the north edge at 1/6, 1/2 and 5/6 of the block width and two on the south edge at 1/4 and 3/4.
Each tap is 30 um wide and 10 um deep, and the VDD and VSS taps of one place are 4 um apart:

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD, x (um)
     - VSS, x (um)
   * - north
     - 390.16 to 420.16, 1,234.48 to 1,264.48, 2,078.80 to 2,108.80
     - 424.16 to 454.16, 1,268.48 to 1,298.48, 2,112.80 to 2,142.80
   * - south
     - 601.24 to 631.24, 1,867.72 to 1,897.72
     - 635.24 to 665.24, 1,901.72 to 1,931.72

The chip feeds every tap from its TopMetal2 straps, and it may route TopMetal2 anywhere else over the block.

The block's static drop limit is 1.6% per rail at full-load power, from the taps inward, which is the requirement of 2% at 1.25 times full load (specification, section Power grid).
The chip's drop up to the taps is outside this limit and comes from the chip's own share, since the drops of the two levels add.
On the final database of r17 sign-off gave 0.49% on VDD and 0.68% on VSS at the workload run's average power, about 0.74% and 1.01% when scaled to full load, with the static drop maps in doc/images/ir_vdd.png and ir_vss.png.
These figures are estimates, because the SRAM part of the power rests on their typical-only Liberty.

Hand-off views
--------------

``make views`` builds the views from the final database (``6_final.odb`` and ``6_final.gds`` of the flow variant eco, which the ECO stage finishes) and the func SDC into ``build/views``.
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
The models are written from the func mode's SDC with every ``set_driving_cell`` left out, because ``write_timing_model`` counts the clock port's driver into every arc.
Clocks are propagated and their source latency is 0, so each model carries the block's own insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin), which the chip's tree must balance.
The arcs carry none of the block's 5% derates, because ``write_timing_model`` sets the SDC's derates aside while it writes a model, as the comparison below shows.
On the database of r18, a typical model written with derates of 0.5 and 1.5 is identical to one written with 0.95 and 1.05.
A derate on the block instance at the chip can cover the latest clock-to-output, but not the setup and hold figures, which are differences of data and clock delays.
``scan_en`` and ``scan_mode`` carry no arcs, since the func SDC holds both at 0.
The scan inputs keep their setup and hold arcs to the registers at the head of each chain.
Up to r18 the models were written from the flow's final SDC, which cuts the setup of ``scan_in``, so those models had no setup arcs on the scan inputs.
SRAM timing in the models rests on the kit's SRAM Liberty, so it is an estimate.

``make views-ports`` compares the models with flat timing of the views' netlist and SPEF.
Each corner is timed in a session of its own with only that corner's Liberty (standard cells and SRAMs) and SPEF.
The flat run keeps the clocks, case analysis, output loads (0.02 pF), false paths and derates of the func SDC, propagates the clocks from the clock ports with source latency 0, and sets every input and output delay to 0 from the clock port's edge, one clock at a time.
Uncertainty and the ``set_max_delay`` budgets are left out, since the arcs carry neither.
Setup and hold are taken at the ideal input edge at which the models' scalar checks were written, and the clock-to-output at 0.02 pF from the models' load tables, with interpolation.
The earliest flat clock-to-output is compared with the same table as the latest, because a model has one table for both.
A figure fails when it differs by more than 20 ps or 3% of the flat figure, whichever is larger, and so does an arc on one side only or a report line or table that cannot be read.
With the derates left out of the flat run (``PORTS_DERATE=none``), setup and hold agreed within 11 ps and the latest clock-to-output within 42 ps (1.4%) at every corner on the views of r18, so the tolerance is about twice what the models otherwise reach.
The 3% lies below the 5% derate, so that a model without derates fails.
The check takes about 2.5 minutes for the three corners.

The check fails at every corner on the views of r39, release 1.1, as on those of r36 and of r28, release 1.0.
On r39 the worst differences, model less flat, are -0.314 ns input setup (``ahb_hwdata[0]``), -0.248 ns input hold (``ant0_q[3]``), -0.497 ns latest and +5.479 ns earliest clock-to-output (``ahb_hrdata[12]``) at slow; -0.194, -0.153, -0.285 and +3.051 ns at typ; -0.127, -0.101, -0.177 and +1.873 ns at fast.
The table below is release 1.0's (run r28).
It compares 222 ports, every input and output except ``scan_en`` and ``scan_mode``, which are held by case analysis, and the unconnected ``ahb_htrans[0]``.
The worst differences, model less flat, are these:

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports
     - Input setup
     - Input hold
     - Clock-to-output, latest
     - Clock-to-output, earliest
   * - slow
     - 222
     - -0.349 ns (``scan_in[2]``)
     - -0.374 ns (``scan_in[2]``)
     - -0.489 ns (``ahb_hrdata[12]``)
     - +5.539 ns (``ahb_hrdata[12]``)
   * - typ
     - 222
     - -0.219 ns (``scan_in[2]``)
     - -0.233 ns (``scan_in[2]``)
     - -0.282 ns (``ahb_hrdata[12]``)
     - +3.170 ns (``ahb_hrdata[7]``)
   * - fast
     - 222
     - -0.149 ns (``scan_in[2]``)
     - -0.156 ns (``scan_in[2]``)
     - -0.175 ns (``ahb_hrdata[12]``)
     - +1.918 ns (``ahb_hrdata[12]``)

Every difference in the table lies on the optimistic side for the chip.
Paths through the SRAMs rest on the kit's typical-only SRAM model, so these figures are estimates.
Two faults account for every failure:

- The models carry no derates, so every arc is off by about 5% of the paths behind it. OpenROAD's write_timing_model leaves derates out on purpose (the OpenROAD change "write_timing_model ignore derating").
- An output has one clock-to-output table, written from its latest path, which the chip also takes as its earliest. For ``ahb_hrdata`` the table is over 5 ns later than the earliest flat path at slow, and 35 outputs (``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``) fail on it even without the derates (views of r18).

The views of r18 also had no setup arcs on ``scan_in``, because they were written from the flow's final SDC. The models are now written from the func SDC, and the scan inputs have both arcs.

The check does not cover the shift and capture modes, the ``set_max_delay`` budgets of the func mode (resets, scan ports and clock crossings), the clock-tree delays on the clock pins, the output transition tables or the pin capacitances.
Only the ideal input edge and the 0.02 pF load are compared, not the rest of each table.
The views' netlist leaves out the antenna diodes that the SPEF still names, so the flat run lacks their pin capacitance and has 192 partly annotated drivers, where the models' sessions on the database had 3.

Mode constraints
~~~~~~~~~~~~~~~~

Each mode's SDC is sourced on the routed block with the slow and fast corners and their SPEF loaded, and written out by ``write_sdc``, so reading it needs none of the block's scripts.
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
``make views-ports-bad`` runs the port comparison on the hand-written typical model and flat report in ``tests/cases/ports_bad``, in which ``irq`` is 0.3 ns later in the model, and on a fast report that stops short of its end line.
It passes only if the comparison fails on ``irq`` alone and refuses the fast corner.

The views of r17 were built from the flow's own final database with ``make views``, every step including GDS and SPEF, and ``make views-check`` passed on them (run r17).
Their abstract has 228 signal pins, 114 on Metal2 and 114 on Metal3, and the five taps of each rail.
The ECO stage's database of r17 is not the final database, so no views were built from it.
The design is not signed off, and the views must be built again from whichever database is signed off.

Scan and BIST access
--------------------

Scan is full scan in eight chains, ``scan_in[n]`` to ``scan_out[n]`` for chain n.
The chains, with their lengths in the final netlist of r17 as ``make scan-shift`` traced them, are these:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 4
     - ``clk_sym``
     - 743
   * - 5
     - ``clk_sym``
     - 742
   * - 6
     - ``clk_dec``
     - 647
   * - 7
     - ``clk_fab``
     - 464

The modes are set by two pins:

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

Every clock port takes the 40 ns test clock in shift and capture.
In capture the chip's test controller pulses one clock domain at a time, because the crossings between domains are not timed as paths.
The tester must hold ``rst_sym_n``, ``rst_dec_n`` and ``rst_fab_n`` high in both test modes, because with ``scan_mode`` set a reset pin reaches its flops directly.
The SRAMs are outside the chains.

Memory BIST starts on a rising ``bist_start`` or on ``CTRL.BIST_START`` and needs all three clocks running.
The BIST pins sit on the south edge and are timed on ``clk_fab``.
It first waits until the decoder has taken every word already handed over, for as long as ``dec0_ready`` or ``dec1_ready`` stays low, and then runs in about 12,000 ``clk_sym`` cycles.
``bist_done`` is high from the end of a run until the next start or a fabric reset, and ``bist_fail`` is the OR of the fail bits while ``bist_done`` is high.
``BIST_RESULT`` gives the fail bit of each memory.
Samples are ignored during the run, and the output buffers restart afterwards.

What the chip provides
----------------------

- The three clocks at their periods, running whenever the block is in use, with their jitter and skew within the uncertainty above and ``clk_fab`` above about 26 MHz.
- A clock tree that balances the insertion delays of the Liberty models against the chip's registers at the ports.
- Each reset pin driven so that it can be asserted alone, and released while its clock runs.
- TopMetal2 straps over the ten supply taps, and no routing of its own on TopMetal1 or below over the block.
- ``scan_en`` and ``scan_mode`` held at 0 in functional operation, and the reset pins held high in the test modes.
- An AHB-Lite interconnect that returns ``ahb_hreadyout`` on ``ahb_hready``, as AHB-Lite has it, and a decoder that meets the 4.8 ns ready budget.
