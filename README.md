# Bharani-PNT

Bharani-PNT is the phase-noise tracker and 2x2 spatial equalizer of a line-of-sight MIMO backhaul modem.
It derotates both receive antennas, separates the two streams with an LMS-adapted complex equalizer, slices up to 1024-QAM, and maps the two stream phase errors onto the four oscillators of the link, whose second-order loops close in 13 cycles of the 105 MHz symbol clock.
The block is one flat IHP SG13G2 macro with ten kit SRAMs for pilot capture, phase trace and the ping-pong output buffers, a 32-bit AHB-Lite control port and two 32-bit valid/ready decoder ports.

![Placed design](doc/images/layout.png)

The picture shows cell density over the globally routed design of run r11 (die 2,528 x 1,693 um), drawn by `make pictures`. The west column holds the two capture SRAMs, the north strip the four trace SRAMs and the east block the four output buffers with their channels. The routing congestion map of the same run is doc/images/congestion.png.

**This design is not signed off.** The RTL, testbench, constraints and flow run through the clock tree and global route. Detailed routing, GDS and a whole sign-off run are still to come. The open items are in signoff/pending and in the table below: the cell count is above the locked ceiling, six mutants of the full draw survive, clk_sym misses by 0.21 ns after the clock tree and by 0.58 ns at global route, and the grid is not yet sized for the 1.6% drop.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol per stream per cycle | 1.0 | bench, workload run |
| loop latency | at most 14 cycles | 13 | bench, loop run |
| clk_sym setup, slow corner | met at 9.524 ns | -0.21 ns, 15 of 13,992 endpoints | r10, clock tree, placement parasitics |
| clk_dec setup, slow corner | met at 8.0 ns | +0.46 ns | r10 |
| clk_fab setup, slow corner | met at 20.0 ns | +0.01 ns | r10 |
| hold, fast corner | met | +0.05 ns on every clock | r10 |
| global-route overflow | none | 0 | r11 |
| clk_sym setup at global route | met | -0.58 ns, 121 endpoints | r11 |
| logic cells, buffers aside | 64,000 (locked), 96,000 allowed at synthesis | 136,122 (open) | r10 synthesis |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30 (open), 15 of 20 | runs/mutants.rst |
| line and branch coverage | 90% each | 98.7% and 97.6% | runs/mutants.rst |
| idle power / full load | at most 15% | 0.7% (estimate) | r10, placed |
| fallback power / full load | at most 60% | 57.1% (estimate) | r10, placed |
| flops behind clock gates | at least 95% | 98.6% | r10, placed |
| idle SRAM power | leakage only | leakage only, 1.63 uW (estimate) | r10, placed |
| static IR drop at workload power | 1.6% per rail | not yet run; a first estimate at other conditions read 21% (open) | r08 |
| DRC, LVS, antennas | clean | not yet run | |

Run r10 and the bench, coverage and mutant figures were made on the RTL of commit 9af7f85 (the bench as extended in 22ac7f7). Power figures rest on the SRAMs' typical-only scalar Liberty and are estimates.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of its files is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks, the flow through global placement, the floorplan check and the early sign-off run |
| `make function` | `signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, written under build/flow |
| `make power` | the three power figures, the gated-flop share and idle SRAM power (`make power-bad` shows it failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`make check-floorplan-bad` shows it failing) |
| `make pictures` | the layout and congestion pictures from the globally routed database |
| `make cases` | regenerates tests/cases from the reference model |

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, compile order in rtl/files.f |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases |
| constraints/ | SDC for the func, shift and capture modes |
| flow/, scripts/ | flow settings and hooks, floorplan generator, checks of our own |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and a record of each run that decided something |
