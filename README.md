# Bharani-PNT

Bharani-PNT is the phase-noise tracker and 2x2 spatial equalizer of a line-of-sight MIMO backhaul modem.
It derotates both receive antennas, separates the two streams with an LMS-adapted complex equalizer, slices up to 1024-QAM, and maps the two stream phase errors onto the four oscillators of the link, whose second-order loops close in 13 cycles of the 105 MHz symbol clock.
The block is one flat IHP SG13G2 macro with ten kit SRAMs for pilot capture, phase trace and the ping-pong output buffers, a 32-bit AHB-Lite control port and two 32-bit valid/ready decoder ports.

![Routed design](doc/images/routed.png)

The picture shows the routed design of run r14 (die 2,528 x 1,693 um) without fill cells and TopMetal1 straps, drawn by `make picture-routed`. The west column holds the two capture SRAMs, the north strip the four trace SRAMs and the east block the four output buffers with their channels. The static drop maps of r14 are doc/images/ir_vdd.png and ir_vss.png, and the congestion map at global route of r11 is doc/images/congestion.png.

**This design is not signed off.** The design has been built to GDS twice (r13, r14). The build of commit ec384e2 (r13) went through one whole sign-off run, whose DRC had not finished when this was written, and the build of the frozen RTL (r14) through the checks that read the layout. The open items stand in signoff/pending and in the table below: the cell count is above the locked ceiling, six mutants of the full draw survive, setup misses on the error-map column, the BIST compares and the bus read data, the BIST buses break slew and capacitance limits after routing, hold misses at a scan input and a decoder input, the `clk_dec` port skew and some clock-pin slew are over their limits, and the gate-level idle run fails on the bench's check that `scan_out` follows `scan_in`. The ECO stage meant for the electrical and hold misses has not yet produced a routed database (r15).

RTL freeze: the RTL of commit 183a0e8 is frozen. A later RTL change needs a reason from a report, a review or a failing test. The build of r14 was made from 35d61a6, whose logic is the same; 183a0e8 only connects the LMS engine's operands through arrays that Icarus can elaborate.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol per stream per cycle | 1.0 | bench, workload run |
| loop latency | at most 14 cycles | 13 | bench, loop run |
| setup, func, slow corner | met on every clock | -1.04 ns, 72 of 12,121 endpoints (open) | r14, sign-off |
| output setup, func, slow corner | met | -0.55 ns on 13 of 111 outputs, `ahb_hrdata` (open) | r14, sign-off |
| hold, every mode and corner | met | -0.075 ns at `scan_in[1]` in the test modes, -0.020 ns in func mode, fast corner (open) | r14, sign-off |
| removal, test modes | met | met, with the reset pins held released in shift and capture | r14, sign-off |
| clock slew at typical, port-register skew | 150 ps, 0.5 ns for `clk_dec` | 481 ps on 22 pins, 0.711 ns on 33 of 78 registers (open) | r14, sign-off |
| slew, capacitance, fanout | the kit's and the SDC's limits | 99 pins over slew, 46 over capacitance, on the BIST buses (open) | r14, sign-off |
| global-route overflow | none | 0 | r14 |
| routing check, antennas | clean | both pass | r14, sign-off |
| static IR drop at workload power | 1.6% per rail | 0.53% on VDD and 0.66% on VSS (0.89% each with the 10 um straps of r13) | r14, sign-off |
| LVS | clean | passes, the SRAMs as the kit's black boxes | r13, sign-off |
| DRC | clean | not finished: the kit's front-end and back-end decks found nothing and the extra rules one M2.d marker at a pin, with two of six tiles still running after two hours (open) | r13, sign-off |
| logic cells, buffers aside | 64,000 (locked), 96,000 allowed at synthesis | 137,290 (open) | r14, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30 (open), 15 of 20 | sign-off on the RTL of 35d61a6 |
| line and branch coverage | 90% each | 98.7% and 97.7% | sign-off on the RTL of 35d61a6 |
| idle power / full load | at most 15% | 3.7% (estimate) | r13, clock-tree database |
| fallback power / full load | at most 60% | 60.4% (estimate, open) | r13, clock-tree database |
| flops behind clock gates | at least 95% | 98.7% | r13, clock-tree database |
| idle SRAM power | leakage only | leakage only, 1.63 uW (estimate) | r13, clock-tree database |
| scan shift through every chain | every chain flushes | 8 of 8 chains on the clock-tree netlist of r12 | `make scan-shift` |
| BIST on a netlist, with a faulty memory | passes, and `bist_fail` rises | both, on the clock-tree netlist of r12 | `make bist-gates`, `bist-gates-faulty` |
| control outputs known after each reset | no X or Z | 15 of 15 at every edge | `make reset-x` |

Power figures rest on the SRAMs' typical-only scalar Liberty and are estimates. Of the own checks, only the floorplan check has run on a final database (r13, 156 of 156 items); `make signoff` runs every one there.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of its files is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks, the flow through global placement, the floorplan check, the reset run, the bad-input runs of the own checks and the early sign-off run |
| `make function` | `signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, written under build/flow |
| `make power` | the three power figures, the gated-flop share and idle SRAM power (`make power-bad` shows it failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`make check-floorplan-bad` shows it failing; `check-floorplan-final` reads the final database) |
| `make eco` | the ECO stage on a copy of the routed database, in the flow variant eco (not yet through detailed routing, r15) |
| `make views` | the hand-off views from the final database: GDS, abstract LEF, Liberty for each corner, netlists, SPEF and the mode SDCs (`make views-check` holds LEF and Liberty together) |
| `make signoff` | builds the design and its views, runs `signoff run signoff/bharani.toml` and then every own check on the final database and netlist |
| `make scan-shift`, `reset-x`, `bist-gates`, `bist-gates-faulty` | scan flush through every chain, four-state reset run in Icarus, and BIST with good and faulty memories on a netlist |
| `make pictures`, `picture-routed`, `ir-map` | the layout, congestion, routed-layout and drop-map pictures |
| `make cases` | regenerates tests/cases from the reference model |

The test command is `make ci`, which `.ci/run` calls.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, compile order in rtl/files.f |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/ | generated cases and bad inputs (tests/cases), the planted fault, and the gate-level, reset and power benches |
| constraints/ | SDC for the func, shift and capture modes |
| flow/, scripts/ | flow settings and hooks, floorplan generator, checks of our own |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and a record of each run that decided something |
