Early power estimate
====================

We estimated the three power figures and the share of gated flops at the typical corner (``typ_1p20V_25C``) on the
netlist of the first synthesis (r02, ``LMS_ENGINES = 1``) and on its placed database (r05, ``3_place.odb``), with
activity from gate-level simulation of the testbench. The clock tree database of r06 (``4_cts.odb``) was run the
same way as a first look at the clock network. ``make power`` made the placed figures, and
``scripts/power_figures.py --stage synth`` and ``--stage cts`` the others. Idle passes, the gated-flop share passes
and idle SRAM power is leakage only, but fallback misses its 60 % on every database.

Method
------

``tests/power/power_dump.sv`` runs the testbench unchanged around the netlist and dumps the design over one window
of each run. The windows lie inside a running case, counted in its lines, because a line is played in one
``clk_sym`` cycle:

.. list-table::
   :header-rows: 1

   * - run
     - window
     - time (ns)
     - ``clk_sym`` cycles
   * - workload
     - case ``workload``, lines 1800 to 2800 (second capture block, trace and LMS on)
     - 20,589.2 to 30,113.2
     - 1000
   * - idle
     - 2 us to 27 us after the scan wire walk, bus polling only
     - 10,575.0 to 35,575.0
     - 2625
   * - fallback
     - case ``commit`` of the fallback run, lines 260 to 410 (stream 1, row 1 and TX1 off since its restart)
     - 22,779.7 to 24,208.3
     - 150

The fallback window starts once stream 0's reader has its first bank, and it is short because the case switches
stream 1 on again at line 420. The other fallback segment of that run leaves stream 1's reader draining until
line 600 and stops the samples at line 650.

The netlist runs under Verilator with cell models that ``scripts/power_figures.py`` writes from the typical Liberty,
and the kit's SRAM models. Two more faithful routes failed. Icarus 13 rejects the testbench, which passes an
unpacked array to a task (``hold_delivery``), and under Verilator the kit's cell models leave the delayed nets of
their timing checks undriven, so no flop ever clocks. The simulation has no delays, so glitches are not counted.
Every pin of each database was annotated from the dump (437,568 on the synthesized netlist, 451,416 placed and
458,704 after the clock tree). The placed netlist fails only the idle run's scan wire check, because the flow has
stitched the chains, and that check is left out. No other mismatch was printed inside the windows.

``scripts/power_estimate.tcl`` reads the database, the typical Liberty of the cells and SRAMs, the flow's SDC of
that stage and the dump, with placement parasitics after synthesis.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - synthesized
     - placed
     - clock tree
   * - full-load standard-cell power (mW)
     -
     - 71.0
     - 77.2
     - 114.9
   * - idle standard-cell power / full load
     - at most 15 %
     - 0.9 %
     - 0.7 %
     - 5.3 %
   * - fallback standard-cell power / full load
     - at most 60 %
     - 65.1 % (fail)
     - 66.2 % (fail)
     - 67.8 % (fail)
   * - flops behind clock gates
     - at least 95 %
     - 5501 of 5576, 98.7 %
     - 5472 of 5547, 98.6 %
     - 5472 of 5547, 98.6 %
   * - idle SRAM power
     - leakage only
     - 1.628 uW, leakage 1.628 uW
     - same
     - same

The SRAMs take 16.2 mW at full load and 6.5 mW in fallback. These and the idle SRAM figure are estimates, because
the kit's SRAM Liberty is typical only and its internal power is scalar per pin and condition. The placed full load
from ``report_power``::

    Sequential             2.20e-02   2.90e-03   3.90e-06   2.49e-02  26.6%
    Combinational          1.51e-02   3.51e-02   1.64e-05   5.02e-02  53.8%
    Clock                  3.97e-04   1.74e-03   7.01e-08   2.14e-03   2.3%
    Macro                  1.62e-02   0.00e+00   1.63e-06   1.62e-02  17.3%
    Total                  5.36e-02   3.98e-02   2.20e-05   9.34e-02 100.0%

The 75 ungated flops are the ones the specification keeps on free clocks: both stages of 24 synchronizers, the
three reset synchronizers, 17 flops of the wake, reset export and BIST pin logic in ``u_clock_control``, the input
valid register, the BIST request acknowledge and the output valid of each reader.

Where the power goes
--------------------

Standard-cell power of the placed database by unit, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - full load
     - fallback
     - idle
   * - receive rotators (both)
     - 7.00
     - 6.05
     - 0.002
   * - equalizer row 0
     - 8.40
     - 7.70
     - 0.003
   * - equalizer row 1
     - 9.08
     - 6.24
     - 0.003
   * - transmit rotator 0 / 1
     - 4.05 / 4.61
     - 4.14 / 0.00
     - 0.001 / 0.001
   * - slicer, detector and lock, stream 0 / 1
     - 2.04 / 1.95
     - 1.97 / 0.01
     - 0.001 / 0.001
   * - error map column 0 / 1
     - 4.74 / 4.64
     - 4.17 / 0.02
     - 0.002 / 0.002
   * - LMS error rotator 0 / 1
     - 4.14 / 4.59
     - 4.15 / 0.01
     - 0.002 / 0.002
   * - LMS engine
     - 4.49
     - 3.47
     - 0.001
   * - LMS accumulators and delay lines
     - 3.95
     - 3.77
     - 0.005
   * - loops and NCOs 0 to 2 / 3 (TX1)
     - 4.36 / 1.53
     - 4.14 / 0.01
     - 0.005 / 0.002
   * - output buffer, stream 0 / 1
     - 1.72 / 1.70
     - 1.85 / 0.05
     - 0.041 / 0.041
   * - capture and trace
     - 0.50
     - 0.07
     - 0.002
   * - clock control
     - 0.37
     - 0.36
     - 0.186
   * - bus, registers, commit, bridges, BIST
     - 0.55
     - 0.55
     - 0.201
   * - rest of the datapath, port buffers
     - 2.84
     - 2.41
     - 0.026
   * - total
     - 77.24
     - 51.16
     - 0.532

Idle is the ungated flops on the three free clocks, 0.45 mW, and nothing behind the root gates moves. The
stream 1 units, the TX1 loop, capture and trace are quiet in fallback, as the specification intends, except
equalizer row 1.

Fallback: the row 1 products keep switching
-------------------------------------------

Row 1 takes 6.24 mW in fallback (5.78 mW logic, 0.46 mW flops) against 9.08 mW at full load, although its gates
are closed. Its product registers are gated, but the eight multipliers in front of them take ``x_re`` and
``x_im`` straight from the receive rotators, which both keep running in fallback, so the partial products toggle
in every valid cycle. The flop share is the scan flops' data pins following them. The other stream 1 units are
quiet because their operands come from registers of stream 1 that hold.

We propose operand isolation in ``pnt_equalizer_row``: a new input ``operand_enable``, driven by
``stream_enable[i]`` in ``pnt_datapath``, forces ``x_re`` and ``x_im`` to zero at the multiplier inputs while it is
low. The product registers load only when ``stream_enable[i]`` is high, so every loaded product is unchanged, and
the enable is static in any configuration, so the gates toggle only at a commit. The cost is 48 AND gates per row
and one gate level on the edge 2 to edge 3 product path, which the timing of r06 must absorb.

.. list-table::
   :header-rows: 1

   * - fallback / full load
     - placed
     - clock tree
   * - as run
     - 66.2 %
     - 67.8 %
   * - without the row 1 power (projected by subtraction)
     - 58.2 %
     - 62.3 %

The projection removes the measured row 1 power from the fallback run, and no netlist with the change was
simulated. It passes on the placed database with little margin and still fails after the clock tree.

Clock tree
----------

After clock tree synthesis full load rises to 114.9 mW, and 34.6 mW of it is the clock network. All 2,424 tree
cells are ``sg13g2_buf_16`` (1,940 ``clkbuf``, 484 ``delaybuf``). The always-on branches take 3.7 mW in every run
(``clk_sym`` 89 cells 1.79 mW, ``clk_dec`` 58 cells 1.49 mW, ``clk_fab`` 40 cells 0.39 mW), and the tree below
the ``clk_sym`` root gate, up to the unit gates, takes 5.1 mW whenever that root is open. They make most of the
6.1 mW of idle, which still passes. In fallback the clock network keeps 69 % of its full-load power (24.1 of
34.6 mW), so it pulls the ratio above 60 % by itself. Smaller clock buffers, larger clusters than
``CTS_CLUSTER_SIZE = 8`` and delay cells instead of ``buf_16`` chains on the always-on branches would cut all three
runs. That is a flow change, and its effect on the ratio was not measured.

Not checked
-----------

- The final netlist with extracted parasitics, which the sign-off power check reads. These are early estimates.
- The full load contains capture and trace (0.50 mW), and the fallback run has neither, which favours fallback by
  about 0.6 % of full load.
- The fallback window is 150 cycles long, and a longer fallback segment in the testbench would firm the figure up.
- Other corners. The figures are typical only.
