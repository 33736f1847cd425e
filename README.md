# Bharani-PNT

Bharani-PNT is the phase-noise tracker and 2x2 spatial equalizer of a line-of-sight MIMO backhaul modem.
It derotates both receive antennas, separates the two streams with an LMS-adapted complex equalizer, slices up to 1024-QAM, and maps the two stream phase errors onto the four oscillators of the link, whose second-order loops close in 13 cycles of the 105 MHz symbol clock.
The block is one flat IHP SG13G2 macro with ten kit SRAMs for pilot capture, phase trace and the ping-pong output buffers, a 32-bit AHB-Lite control port and two 32-bit valid/ready decoder ports.

![Routed design](doc/images/routed.png)

The picture is the routed design of run r28 (die 2,533 x 1,697 um, fill cells and TopMetal1 straps left out), drawn by `make picture-routed`. The west column holds the two capture SRAMs, the north strip the four trace SRAMs and the east block the four output buffers. The drop maps of r28 are doc/images/ir_vdd.png and ir_vss.png.

## Release 1.0

Release 1.0 is commit 2a15529, tagged v1.0. Two runs were made on a clean checkout of that commit, and both give **SIGNOFF PASS**:

| run | command | verdict |
|---|---|---|
| r28 | `make signoff SIGNOFF_ARGS=--record`, which renewed runs/signoff.csv | SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and record not applicable |
| r28 release | `signoff run signoff/bharani.toml --release` | SIGNOFF PASS, 31 checks passed, frozen, rebuilt and levels not applicable |

The first `make signoff` built the ECO stage and ran every own check, but the out-of-memory killer stopped its sign-off command, because the release run had been started beside it. The sign-off command (`make signoff-command SIGNOFF_ARGS=--record`) and the drop maps were then run again alone on the same database. runs/r22_eco_on_r18.rst records both runs.

Clock-pin slew passes by only 1.3 ps, on three registers at the far end of one long clock net that the ECO stage leaves alone (148.69 ps against 150).

Two of the project's own checks still fail, so `make signoff` exits nonzero. Neither is a check of the sign-off command.

- **Fallback power.** It is 60.2% of full load, against at most 60% (an estimate, from the SRAMs' typical-only Liberty). Three attempts are recorded, and the item stays on the pending list.
- **Port timing of the Liberty models.** The models disagree with flat timing at every corner (`make views-ports`). The models carry no derates, and each output has one clock-to-output table for latest and earliest. doc/integration.rst gives the figures.

The RTL of commit 183a0e8 is frozen, and no RTL file has changed since.

## Release 1.1, in progress

Release 1.1 is to bring single-stream fallback power under the specification's limit with margin by building the clock structure of the specification (section Clock tree) in the flow. The RTL is unchanged. It is not released yet.

- The structure is in the flow (flow/pre_cts.tcl, flow/clock_tree.tcl, flow/post_cts.tcl): port branches with copies of the gates in front of port registers, the tree builder's latency balancing off, leaves split at 250 um, padding on the port branches only, scan chains reordered along the tree, and a check of the result that `make clock-tree-check` repeats and `make clock-tree-bad` breaks.
- Its first build, r30 (runs/r30_clock_structure.rst), gives fallback 58.9% (estimate; release 1.0: 60.2%), idle 2.1%, full load 92.404 mW against 98.007 mW, clock-pin slew 101.67 ps at typical and hold +0.067 ns. Its sign-off run is **SIGNOFF FAIL**: the `clk_dec` port registers arrive up to 1.688 ns after the mean of the clock's registers (limit 0.5 ns), and one input path misses setup by 0.1445 ns as a consequence. The first fix, a strong buffer at the head of each port branch and the script's check measuring as sign-off does, is in the flow since r30.
- r31 (runs/r31_branch_drive.rst), a routed trial of that fix with sign-off's clocks and slack checks only: `clk_dec` port skew 1.109 ns (still over 0.5 ns), setup +0.304 ns, hold -0.063 ns on the `dec0_ready` input path, clock-pin slew 103.9 ps, fallback 59.0% (estimate).
- r32 (runs/r32_branch_at_port.rst), `make signoff SIGNOFF_ARGS=--record` on a clean checkout with each port branch moved onto its clock port's net after the tree builder and its last padding placed in the ECO stage on extracted wires. Port skew is met at every corner (0.188 / 0.421 / 0.205 ns for `clk_sym` / `clk_dec` / `clk_fab` at the slow corner), setup +0.351 ns, clock-pin slew 105.33 ps, and `make power` gives fallback 59.0% (54.612 of 92.574 mW, estimate), idle 2.3% and flops behind gates 98.7%. Its sign-off run is **SIGNOFF FAIL** on two checks: hold misses by up to 0.116 ns on the `dec0_ready` and `dec1_ready` inputs into the readers (the ECO stage timed them from another reference register than sign-off chooses at its fast corner) and by 0.0097 ns on one reader register path, and the crossings check fails because scan chain 0 ends on `u_irq/report_events[1]`, a register that holds a word for `clk_fab`. The chain-end fix is in the flow since r32 and acts in the clock-tree stage, so it needs a new build; the cause of the input hold misses is not found yet.
- r33, the ECO stage with a second repair round on r32's routed database, stopped in that round (EST-0104) and was taken out of the flow again; it is recorded with r32.
- r34 (runs/r34_input_reference.rst), a clean build of 5c19315 with the chain-end fix, and sign-off's timing checks alone: port skew 0.190 / 0.410 / 0.212 ns and clock-pin slew 105.46 ps pass, but setup misses by 0.114 ns and hold by 0.082 ns. The causes were found on its final database: the ECO stage timed inputs from another reference register than sign-off chooses at each corner, its design repair buffered nets that are over the fanout limit only by antenna diodes, and it repaired hold below its new clock padding on placement estimates. The fixes are in flow/eco.tcl and flow/input_reference.tcl since commit 98074b8. Their first run, r35, was stopped unfinished, so they are not yet shown on a routed database.
- Release 1.1 stays open; release 1.0 stays the signed-off release.
- The records of the trial trees and the power budget are in runs/r29_clock_trials.rst, the findings of the reviews of the clock plan in doc/design_review.rst (DR-19 to DR-29).

## Targets

Figures are from r28 unless the run column says otherwise. r28 is the ECO stage of commit 2a15529 on the routed database that a clean checkout built. That database has the same SHA-1 as r18's. Power figures rest on the SRAMs' typical-only Liberty and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, every mode and corner | met | +0.089 ns worst (func, slow) | r28 | met |
| hold, every mode and corner | met | +0.047 ns worst (func, fast) | r28 | met |
| port budgets (inputs, outputs) | the locked budgets per interface | met, `ahb_hrdata` and the scan inputs included | r28 | met |
| port-register skew | 0.5 ns (func), 1.2 ns (test) | `clk_sym` 0.425 ns, `clk_dec` 0.433 ns, `clk_fab` 0.197 ns, at the slow corner | r28 | met |
| clock-pin slew at typical | 150 ps | 148.69 ps worst; 0 of 5568 pins over | r28 | met |
| slew, capacitance | the kit's and the SRAMs' limits | met at every SRAM pin; worst SRAM output 57.35 fF | r28 | met |
| loop latency | at most 14 cycles | 13 | r28, bench loop run | met |
| throughput | 1 symbol per stream per cycle | 1.0 | r28, bench workload run | met |
| logic cells, buffers aside | 275,000 | 137,289 | r28 | met |
| die area, utilization | 4,300,000 um2, outline fixed at freeze | 4,298,990 um2, 59% | r28 | met |
| routing | clean | 0 router violations, 0 opens and shorts, 0 antenna faults | r28 | met |
| static IR drop at workload power | 1.6% per rail | 0.529% VDD, 0.653% VSS | r28 | met |
| DRC | clean | 0 markers from the kit's 590 main rules | r28 | met |
| LVS | clean | 556,510 instances, 152,129 nets and 230 ports match | r28 | met |
| line and branch coverage | 90% each | 98.70% and 97.80% | r28 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | r28 | met |
| gate-level runs | every run passes on both netlists | 20 of 20 | r28 | met |
| scan shift through every chain | every chain flushes | 8 of 8 (743 x5, 742, 647, 464 flops) | r28, `make scan-shift` | met |
| BIST on the final netlist, with a faulty memory | passes, and `bist_fail` rises | both | r28, `make bist-gates`, `bist-gates-faulty` | met |
| control outputs known after each reset | no X or Z | 15 outputs known at 8 snapshots and 3786 edges | r28, `make reset-x` | met |
| floorplan and scan rules on the final database | every rule | 158 of 158 | r28, `make check-floorplan-final` | met |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | built; LEF and Liberty agree, 37 of 37 | r28, `make views`, `views-check` | met |
| Liberty port arcs against flat timing with SPEF | within 20 ps or 3% at every corner | 0 of 3 corners; no derates in the models, one clock-to-output table for latest and earliest (estimate) | r28, `make views-ports` | open |
| workload power | none | 76.43 mW at typical (estimate) | r28 | - |
| idle power / full load | at most 15% | 4.1% (estimate) | r28, `make power` | met |
| fallback power / full load | at most 60% | 60.2% (estimate) | r28, `make power` | open |
| flops behind clock gates | at least 95% | 98.7%, 5,493 of 5,568 | r28, `make power` | met |
| idle SRAM power | leakage only | 1.63 uW, the SRAMs' leakage (estimate) | r28, `make power` | met |

The timer correlation behind the r18 build is in runs/r18_correlation.rst, the fallback breakdown in runs/r17_fallback_power.rst and the latency padding trial in runs/r21_padding_trial.rst.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3 with NumPy and pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of its files is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks, the flow through global placement, the floorplan check, the reset run, the stream-off and review-case runs on the RTL, the bad-input runs of the own checks and the early sign-off run |
| `make function` | `signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, written under build/flow; `final` runs the ECO stage on the routed database and finishes the design in the flow variant eco, whose final files sign-off, the views and the own checks read |
| `make power` | the three power figures, the gated-flop share and idle SRAM power (`make power-bad` shows it failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`make check-floorplan-bad` shows it failing; `check-floorplan-final` reads the final database) |
| `make eco` | the ECO stage on a copy of the routed database (flow/eco.tcl), which `make final` runs: repairs inside incremental global routing, reroutes only changed nets and finishes in the flow variant eco |
| `make views` | the hand-off views from the final database: GDS, abstract LEF, Liberty for each corner, netlists, SPEF and the mode SDCs (`make views-check` holds LEF and Liberty together, `make views-ports` holds the Liberty arcs to flat timing) |
| `make signoff` | builds the design, runs `signoff run signoff/bharani.toml` beside the views and every own check on the final database and netlist, then draws the drop maps; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `reset-x`, `bist-gates`, `bist-gates-faulty` | scan flush through every chain, four-state reset run in Icarus, and BIST with good and faulty memories on a netlist |
| `make stream-off`, `stream-off-gates` | BIST and an output-buffer restart with stream 1 switched off, on the RTL and on the final netlist (`make stream-off-bad` shows it failing on two patched copies of the RTL) |
| `make review-cases` | two cases of the clock plan worked through the RTL: the LMS slot counter's copy in fallback, and the clears of a switch-on (`make review-cases-bad`) |
| `make clock-tree-check`, `scan-follow-check` | the flow's own checks of the clock tree and of the scan reorder, run again on the tree stage's database (`make clock-tree-bad`, `scan-follow-bad` break each rule once) |
| `make clock-power` | the clock network's power by part of the tree, at full load, in fallback and idle (`make clock-power-bad`) |
| `make power-vcd-ids` | shows read_vcd stopping on a real variable whose identifier code starts with '#', and reading the dump after the rename that `make power` applies |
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
