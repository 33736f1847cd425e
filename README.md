# Bharani-PNT

Bharani-PNT is the phase-noise tracker and 2x2 spatial equalizer of a line-of-sight MIMO backhaul modem.
It derotates both receive antennas, separates the two streams with an LMS-adapted complex equalizer, slices up to 1024-QAM, and maps the two stream phase errors onto the four oscillators of the link, whose second-order loops close in 13 cycles of the 105 MHz symbol clock.
The block is one flat IHP SG13G2 macro with ten kit SRAMs for pilot capture, phase trace and the ping-pong output buffers, a 32-bit AHB-Lite control port and two 32-bit valid/ready decoder ports.

![Routed design](doc/images/routed.png)

The picture shows the routed design of run r17 (die 2,533 x 1,697 um) without fill cells and TopMetal1 straps, drawn by `make picture-routed` from the flow's own final database. The west column holds the two capture SRAMs, the north strip the four trace SRAMs and the east block the four output buffers with their channels. The static drop maps of r17 are doc/images/ir_vdd.png and ir_vss.png, and the congestion map at global route of r11 is doc/images/congestion.png.

**This design is not signed off.** The frozen RTL was built to GDS with the flow of commit 4cb4169 (r17), and `signoff run` was made whole on the flow's own final database in all three modes at the slow, typical and fast corners, DRC and LVS included: 24 checks pass, and mutants, gatesim, size, slack, clocks and electrical fail, each under its row in signoff/pending. The open items stand in signoff/pending and in the table below: the cell count is above the locked ceiling, six mutants of the full draw survive, the gate-level idle run fails on the bench's check that `scan_out` follows `scan_in`, and on that database setup misses by 0.70 ns on 16 endpoints, hold by 0.08 ns at the trace SRAMs' address pins, 14 pins break the slew limit and 15 the capacitance limit on the BIST buses, and the `clk_dec` port skew and clock-pin slew on 32 pins are over their limits; the fallback power estimate is 60.1% of full load against 60%. The ECO stage (`make eco`) repaired those on r17 to setup -0.175 ns and hold -0.051 ns in sign-off's timing, but left 53 nets without wiring, so it is not yet the final database (runs/r17_whole_signoff.rst). The recorded run (`make signoff`'s command with `--record`) wrote runs/signoff.csv, the record check's reference, from that database; its one other failure was the pending row that had stood for the missing record, which is now gone.

RTL freeze: the RTL of commit 183a0e8 is frozen. A later RTL change needs a reason from a report, a review or a failing test. No RTL, bench or constraint file has changed since.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 symbol per stream per cycle | 1.0 | bench, workload run; r17 sign-off goals |
| loop latency | at most 14 cycles | 13 | bench, loop run; r17 sign-off goals |
| setup, func, slow corner | met on every clock | -0.698 ns, 16 of 12,121 endpoints (open) | r17, sign-off of the flow's final database |
| output setup, func, slow corner | met | met, `ahb_hrdata` included | r17, sign-off |
| hold, every mode and corner | met | -0.080 ns at the trace SRAMs' `A_ADDR[7]`, every mode (open) | r17, sign-off |
| removal, test modes | met | met, with the reset pins held released in shift and capture | r17, sign-off |
| clock slew at typical, port-register skew | 150 ps, 0.5 ns for `clk_dec` | 418 ps on 32 pins, 0.626 ns on 32 of 78 registers (open) | r17, sign-off |
| slew, capacitance, fanout | the kit's and the SDC's limits | 14 pins over slew, 15 over capacitance, on the BIST buses (open) | r17, sign-off |
| global-route overflow | none | 0 | r17 |
| routing check, antennas | clean | both pass, 0 router violations | r17, sign-off |
| static IR drop at workload power | 1.6% per rail | 0.49% on VDD and 0.68% on VSS | r17, sign-off |
| DRC | clean | passes, the kit's main rules (590); the extra rules left out for over 10,000 cells, as at a release | r17, sign-off |
| LVS | clean | passes, 556,649 instances, the SRAMs as the kit's black boxes | r17, sign-off |
| logic cells, buffers aside | 64,000 (locked), 96,000 allowed at synthesis | 137,289 (open) | r17, sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 24 of 30 (open), 15 of 20 | r17, sign-off |
| line and branch coverage | 90% each | 98.7% and 97.7% | r17, sign-off |
| gate-level runs | every run passes on both netlists | 19 of 20; the idle run fails on the final netlist (open) | r17, sign-off |
| workload power | none | 76.7 mW at typical, 17.2 mW in the clock network (estimate) | r17, sign-off |
| idle power / full load | at most 15% | 3.2% (estimate) | r17 final database, `make power` |
| fallback power / full load | at most 60% | 60.1% (estimate, open) | r17 final database, `make power` |
| flops behind clock gates | at least 95% | 98.7%, 5,493 of 5,568 | r17 final database, `make power` |
| idle SRAM power | leakage only | leakage only, 1.63 uW (estimate) | r17 final database, `make power` |
| scan shift through every chain | every chain flushes | 8 of 8 chains on the final netlist of r17 | `make scan-shift` |
| BIST on a netlist, with a faulty memory | passes, and `bist_fail` rises | both, on the final netlist of r17; the bench's bist run passes there in sign-off's gate simulation too | `make bist-gates`, `bist-gates-faulty`; r17 sign-off |
| control outputs known after each reset | no X or Z | 15 of 15 at every edge | `make reset-x` |
| floorplan and scan rules on the final database | every rule | 156 of 156 on r17 | `make check-floorplan-final` |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | built from r17's final database; LEF and Liberty agree, 37 of 37 | `make views`, `make views-check` |

Power figures rest on the SRAMs' typical-only scalar Liberty and are estimates. Every own check that reads a final database or netlist (floorplan, scan flush, both BIST runs, power, views) ran on r17's final database with the targets of the Makefile; the reset run reads the RTL and runs in CI. `make signoff` as one command was started on a clean checkout of 60e9b2d, whose `final` was then the ECO stage, and stopped during its sign-off run (r17); with the present Makefile its parts (`make route`, the flow's finish, the command with `--record`, `make views`, `views-check`, `power` and the own checks) were run one at a time on that same build, which began empty.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of its files is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks, the flow through global placement, the floorplan check, the reset run, the bad-input runs of the own checks and the early sign-off run |
| `make function` | `signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, written under build/flow; sign-off, the views and the own checks read the final files of `final` |
| `make power` | the three power figures, the gated-flop share and idle SRAM power (`make power-bad` shows it failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`make check-floorplan-bad` shows it failing; `check-floorplan-final` reads the final database) |
| `make eco` | the ECO stage on a copy of the routed database, finished in the flow variant eco: clock-pin slew, slew and capacitance, setup and hold repaired on the extracted wires, then the design routed again in detail (flow/eco.tcl). Not yet signed off: in r17 some nets, the added clock buffers' among them, were left unrouted |
| `make views` | the hand-off views from the final database: GDS, abstract LEF, Liberty for each corner, netlists, SPEF and the mode SDCs (`make views-check` holds LEF and Liberty together) |
| `make signoff` | builds the design, runs `signoff run signoff/bharani.toml` beside the views and every own check on the final database and netlist, then draws the drop maps; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
