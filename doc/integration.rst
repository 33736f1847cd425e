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
The same relation lets the fabric side finish a commit or an interrupt report that a short symbol reset cut short before the symbol side, at the end of its export, takes part in either handshake again.
The decoder side needs the like of it for the BIST port-B request, three ``clk_sym`` periods shorter than eight ``clk_dec`` periods, which the rated clocks meet with wide margin.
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
``scan_en`` has its 10 ns against each of the three test clocks, and each scan-enable pin is timed against its own clock over one test period, setup and hold, from the port.
The reset pins are bounded by their own clock's period for the release and have no hold check.
The chip's tree must put each block clock pin where the chip's registers at that interface see the block's port registers clocked together with their own.
Each model gives that latency as the mean clock arrival at the block's port registers: late in ``max_clock_tree_path``, which OpenROAD's tree builder balances to, and early in ``min_clock_tree_path``.
The chip balances to the late figure.
The port registers are the registers and SRAMs that a clock-relative port path of the func mode starts or ends at, and they lie within the port-register skew of the README's targets table of the mean arrival of all of their clock's registers, from which the port budgets count.

On r41's final database the models carry these figures, at a clock transition of 0.05 ns (run r41, runs/r41_handoff_trial.rst; the SRAM clock pins rest on the kit's typical-only SRAM model, so the figures are estimates):

.. list-table::
   :header-rows: 1

   * - Clock
     - slow, early to late
     - typ
     - fast
   * - ``clk_sym``
     - 3.366 to 3.720 ns
     - 2.100 to 2.321 ns
     - 1.410 to 1.559 ns
   * - ``clk_dec``
     - 2.716 to 3.002 ns
     - 1.746 to 1.930 ns
     - 1.195 to 1.320 ns
   * - ``clk_fab``
     - 2.100 to 2.321 ns
     - 1.310 to 1.447 ns
     - 0.866 to 0.957 ns

Release 1.1's models gave the latest sink of each clock instead (4.306, 2.831 and 2.248 ns at slow), so a chip balanced to them started the antenna inputs about 0.5 ns late.

Supply
------Supply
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
Sign-off takes the power, and the drop at it, over the full-load window of the workload run (20,589.2 to 30,113.2 ns, lines 1,800 to 2,800 of its second capture block, with both streams at 1024-QAM and adaptation, capture and tracing running), which is the window of ``make power``'s full-load figure.

.. list-table::
   :header-rows: 1

   * - Rail
     - at full load, 105.14 mW
     - at 1.25 times full load
     - limit
   * - VDD
     - 0.624% (7.49 mV)
     - 0.78%
     - 1.6% at full load, 2% at 1.25 times
   * - VSS
     - 0.664% (7.97 mV)
     - 0.83%
     - 1.6% at full load, 2% at 1.25 times

These are sign-off's figures on release 1.1's final database in run r41; the drop at 1.25 times full load is scaled, since static drop is linear in current.
Sign-off's power over the window is 105.14 mW against ``make power``'s 108.671 mW, because sign-off reads extracted wires where ``make power`` reads placement estimates: the SRAMs agree within 0.3%, and the standard cells' switching power is 8% lower.

``make ir-map`` draws the static drop maps (doc/images/ir_vdd.png and ir_vss.png) from sign-off's voltage files. The committed maps are still those of r39, at the workload run's average power.
These figures are estimates, because the SRAM part of the power rests on their typical-only Liberty.

Hand-off views
--------------

``make views`` builds the views from the final database (``6_final.odb`` and ``6_final.gds`` of the flow variant eco, which the ECO stage finishes) and the mode SDCs into ``build/views``.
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
     - timing model of each corner, written from flat timing of the final netlist with SPEF in every mode, with VDD and VSS as pg_pins
   * - ``lib_late/bharani_slow.lib``, ``_typ``, ``_fast``
     - release 1.1's late-only model from ``write_timing_model``, kept only as the bad input of ``make chip-timing-bad``
   * - ``flat/CORNER_MODE.txt``
     - the flat port timing that the models are written from
   * - ``bharani.v``
     - final netlist without fill and tap cells, for simulation and timing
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

A chip reads the block as one Liberty file per corner, with a plain ``read_liberty`` and no ``-min`` or ``-max``.
Each file carries every mode's arcs and the block's 5% early and late derates on cells and nets, and no uncertainty:

- ``setup_rising`` arcs from the latest data and the earliest clock, and ``hold_rising`` arcs from the earliest data and the latest clock, as tables over the clock pin's and the input's transition,
- two ``rising_edge`` arcs on each output, ``latest`` and ``earliest``, as tables over the clock pin's transition and the output load, so that one read gives the timer the larger delay for setup and the smaller for hold,
- the ``scan_en`` arcs to each clock from the shift and capture modes, where the func mode holds ``scan_en`` at 0,
- the port registers' clock arrival on each clock pin, as above.

The earliest arc carries ``sdf_cond : "earliest"``, because OpenSTA takes two arcs of one pin pair, type and condition for the same arc and reads the first one's tables for both, which would give the chip the latest clock-to-output for hold.
An SDF written from the model therefore carries that condition on the earliest arc.

The chip must keep its own derates off the model's arcs, because they already hold the block's.
In OpenSTA a derate on an instance overrides the global one, so a chip with the block instance ``u_block`` sets:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

The chip's derates then still apply to its own cells and to its wires up to the block pins.
A chip that also derates timing checks (``-cell_check``) must hold those at 1.0 on the instance in the same way.

``make views-flat`` times every port of the views' netlist with its SPEF (``scripts/port_timing.tcl``), one OpenROAD session for each corner and mode with only that corner's Liberty (standard cells and SRAMs) and SPEF loaded.
The session keeps the mode SDC's clocks, case analysis, false paths and derates, propagates the clocks from the clock ports with source latency 0, and sets every input and output delay to 0 from the clock edge at the port, one clock at a time with every other clock pair cut.
Port delays, driving cells, uncertainty and the path delay bounds are left out, because an arc counts from the clock pin with an ideal edge and carries none of them.
Each port is timed on a grid of input transitions (0.02, 0.2 and 0.8 ns), output loads (0.002, 0.02 and 0.15 pF) and clock transitions (0.05 and 0.4 ns), which are the points of the model's tables.
``scripts/flat_model.py`` writes each corner's model from the three modes' reports: an arc comes from the func mode where that mode times it, and otherwise from the worse of the two test modes.
The functional ports agree between the func and capture modes within 8 ps, so their func arcs serve the test modes too.
SRAM timing rests on the kit's SRAM Liberty, so the arcs through the SRAMs are estimates.

Two checks hold the models to flat timing:

- ``make views-ports`` times the views again in sessions of its own and compares each model with flat timing of every mode at the smallest and largest point of each table axis and at 0.02 pF: setup, hold, latest and earliest clock-to-output, and the port registers' late and early arrival on each clock pin. A figure fails when it differs by more than 20 ps or 3% of the flat figure, whichever is larger, and so does an arc on one side only, a point that the flat run lacks, or a report line or table that cannot be read. The comparison reads each model as a timer does, taking the larger of two clock-to-output arcs for the latest and the smaller for the earliest. Its flat sessions run the same script on the same views as those that the models are written from, so it holds the written tables, their points and their reading to flat timing, and a fault of the flat timing itself would reach both sides.
- ``make chip-timing`` times a small chip of our own (``tests/cases/chip``) at each corner in the func and shift modes, once with the block as its one model file, read as above with the chip's derates held off it, and once with the block's netlist and SPEF. Chip registers of each clock launch every block input through an ``sg13g2_buf_4`` and capture every block output, which loads 20 fF. The worst setup and hold slack of each port group, and of each bus within it, must agree within the same tolerance. The sessions run in OpenSTA (``sta``), because OpenROAD's ``link_design`` flattens the chip. Each flat session first reads a SPEF net of its own, with ideal wires, for every chip net on a block pin, because OpenSTA otherwise keeps the block's input and clock port nets apart from their chip drivers and times them without their wires.

Neither check covers the reset pins' recovery arcs against their asynchronous bounds, the output transition tables or the pin capacitances, and the chip's clocks reach the block pins with an ideal transition, below the tables' lowest clock point.

``make views-ports-bad`` runs the comparison on hand-written reports and models in ``tests/cases/ports_bad`` (``make_cases.py`` writes them): the typical model has the latest clock-to-output of ``irq`` 0.3 ns late, the slow model has one clock-to-output arc for ``irq``, so that its earliest equals its latest, and the fast report stops short of its end line.
It passes only if the comparison fails on ``irq`` alone at typical and slow and refuses the fast corner.
``make chip-timing-bad`` runs the chip test with release 1.1's late-only model (``lib_late``), which carries no derates, takes the latest clock-to-output for the earliest and has no ``scan_en`` arcs, and passes only if the comparison fails on the hold of ``ahb_hrdata`` at the slow corner by more than 3 ns and on ``scan_en``.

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
- A clock tree that puts each block clock pin at the models' ``max_clock_tree_path`` before the chip's registers at that interface.
- Its own derates held off the block's model arcs, as under Timing models.
- Each reset pin driven so that it can be asserted alone, and released while its clock runs.
- TopMetal2 straps over the ten supply taps, and no routing of its own on TopMetal1 or below over the block.
- ``scan_en`` and ``scan_mode`` held at 0 in functional operation, and the reset pins held high in the test modes.
- ``scan_en`` switched within the 10 ns of each test clock edge that its input delay allows, since the shift and capture modes time it to every scan-enable pin against that pin's own clock.
- An AHB-Lite interconnect that returns ``ahb_hreadyout`` on ``ahb_hready``, as AHB-Lite has it, and a decoder that meets the 4.8 ns ready budget.
