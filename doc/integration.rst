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

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout with the kit SRAMs
   * - LEF
     - abstract with the pins on their edges, the supply taps on TopMetal1 and blockages up to TopMetal1
   * - Liberty
     - timing model of the block at the slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners
   * - netlist
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the func, shift and capture modes

The Makefile's hand-off target, which builds these views from the final database, is not yet written, and no view has been built.
SRAM timing in the Liberty model rests on the kit's SRAM Liberty, so it is an estimate.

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
