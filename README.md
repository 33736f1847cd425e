# Bharani-PNT

Bharani-PNT is the phase-noise tracker and 2x2 spatial equalizer of a line-of-sight MIMO backhaul modem.
It derotates both receive antennas, separates the two streams with an LMS-adapted complex equalizer, slices up to 1024-QAM, and maps the two stream phase errors onto the four oscillators of the link, whose second-order loops close in 13 cycles of the 105 MHz symbol clock.
The block is one flat IHP SG13G2 macro with ten kit SRAMs for pilot capture, phase trace and the ping-pong output buffers, a 32-bit AHB-Lite control port and two 32-bit valid/ready decoder ports.

![Routed design](doc/images/routed.png)

The picture is the routed design of run r46 (die 2,533 x 1,697 um, fill cells and TopMetal1 straps left out), drawn by `make picture-routed`. The west column holds the two capture SRAMs, the north strip the four trace SRAMs and the east block the four output buffers. The drop maps of r46 are doc/images/ir_vdd.png and ir_vss.png.

## Since release 1.1

Five changes follow release 1.1. None is released. Run r45 (runs/r45_antenna_build.rst) laid out the current RTL from an empty build/, and run r46 (runs/r46_join_eco.rst) ran the current ECO stage, finishing and sign-off on r45's routed database, whose flow inputs up to routing are the current ones. r46 gave **SIGNOFF PASS** (30 checks) with setup +0.252 ns and hold +0.079 ns, and every own check passes on it, `make antenna-gds` and `make sram-pin-join` included; the targets table below gives its figures. The pending list is empty. Run r47 (runs/r47_clean_repeat.rst) repeated it in one `make signoff SIGNOFF_ARGS=--record` on a clean checkout of 64a4d13, from r45's routed database: the command exited 0, and the final DEF and netlist are byte for byte r46's. No release run has been made of either. The ECO stage gives an ungated port register that lies late and far below its branch's buffer a buffer of its own, and hangs stream 1's data gate in fallback from the net that arrives where its clock did (doc/plan.rst, section Clock tree). With both, the `clk_dec` port registers lie 0.337 ns from the mean of their clock at sign-off, within the 0.5 ns bound.

- **Crossings through a reset.** A symbol reset in the last `clk_fab` cycles of a failing BIST run ended it as a pass, because the reset cleared the fail bits while the fabric side still saw the acknowledge. The same kind of fault was found in three more handshakes: a commit could end without activation after a short symbol reset, the interrupt report handshake could run one phase out of step and lose or double an early event, and a decoder reset near a port-B request left a stale port-B pass after `bist_done`. The design now keeps every such crossing in step in two ways:
  - Held words (the BIST result, the interrupt report, both bridge directions) have no reset and change only when a new word is sent, so a reset of the sending side cannot change them while the receiver still takes them.
  - A side that leaves its reset takes part in a handshake again only once its own reset export has ended, and by then the other side has finished with what the reset cut short. The symbol side of the commit takes no copy during its export and acknowledges only a copy that it made active. The interrupt report waits for the export before its first send. BIST sends no port-B request while it sees the decoder reset export and withdraws one that waits, and the decoder side starts no pass during its own export.

  A reset in the last cycles of a BIST run therefore aborts it or lets it end with its whole result. The interface specification gives the outcome of each case. The tests of our own are `make bist-reset` and `bist-reset-fault` (a failing BIST run with a symbol reset swept over its end), `bridge-reset`, `irq-reset`, `portb-reset`, and the main bench's `commit_reset` run. Each has a bad input that takes its mend out and must fail (`make bist-reset-bad`, `bist-reset-fault-bad`, `bridge-reset-bad`, `irq-reset-bad`, `portb-reset-bad`, `commit-reset-bad`), and all run in `make ci`. The held words are commit f6e8a96, the first interrupt mend 833d94a, and the export rule 211de1f. Run r43 (runs/r43_crossing_build.rst) laid out the RTL of 833d94a and gave **SIGNOFF PASS** (30 checks) with setup +0.319 ns and hold +0.048 ns.
- **Hand-off views.** One Liberty model per corner, written from flat timing of the final netlist with SPEF in every mode, with the block's derates, early and late arcs, the `scan_en` arcs of the test modes and the port registers' clock arrival as clock-tree paths (doc/integration.rst, Timing models). `scan_en` is timed in the shift and capture modes to every scan-enable pin against that pin's own clock. Sign-off takes power and IR over the full-load window of the workload run, and the ECO stage reads its own extraction whole. On release 1.1's RTL these gave SIGNOFF PASS in r42 (runs/r42_release_build.rst), with `make views-ports` at 9 of 9 corners and modes and `make chip-timing` at 432 of 432 comparisons in r41.
- **Interrupt latency in the main bench.** The main bench's `irq_latency` run makes the check of the former extra bench, so a release run counts it. `make function` on commit bbed305 gives 26 of 30 mutants and 16 of 20 in control with the main bench alone, and 98.39% of lines and 97.59% of branches.
- **Antenna diodes at the SRAMs.** Every SRAM input, and every gate on the net of an SRAM output, has an antenna diode of its own net beside it, because the gate and wire inside an SRAM count against the limit of the net outside. Repair can split such a net at the pin, so the flow places the diodes before global routing, again after the repairs of global routing and in each round of the ECO stage (doc/plan.rst, section Floorplan). A diode that the router joins to the pin only through a higher metal leaves the pin's lower metals unprotected, so the ECO stage follows each SRAM input's routed wiring after its first round, as `make sram-pin-join` does, and a pin whose metal reaches a ratio of 100 before a diode or driver joins gets a buffer beside it that drives the pin and its diode; the stage stops if a pin is still over after its second round. `make antenna-gds` holds the final GDS, SRAM layouts included, to a copy of the kit's antenna deck that credits a diode or driver only from the metal that joins it. Sign-off's antenna check and the kit's deck pass a gate once any diode joins its net.
- **Two-state flop models.** The Verilator runs (`make bist-gates`, `scan-shift`, `stream-off`, `commit-reset` and their variants) use two-state copies of the kit's cells. These also apply a reset or set that is already held at time 0, as the kit's tables do, so a flop behind a closed clock gate leaves reset cleared at every seed. `make reset-hold` holds the copies to the kit's tables, and `make reset-hold-bad` fails on edge-only copies.

Known misses and weaknesses of the current RTL and layout:

- `make bridge-reset-bad` fails only through its symbol reset trials. On the bridge RTL before the change, a fabric reset clears the request's address and data together, so the symbol side answers an access to nothing, and the write keeps the old value, which the specification allows. A write that the symbol side had already started is then lost, but the ports show no bound on when the symbol side starts an access, so the bench cannot tell.
- The export rule is timed, not closed by a handshake. It holds under the frequency relation of the integration notes (section Clocks: two `clk_fab` periods shorter than eight `clk_sym` periods, clk_fab above about 26 MHz), which the bridge already needs. `make irq-reset` runs one sweep with `clk_fab` at 31.25 MHz, and the other benches run at the rated clocks only.
- In the port-B bench the window in which a decoder reset ends the run is read from the same signals that the RTL uses, so the bench tests that the fail bits reach the ports, not where the window lies. Five of its checks have not been seen to fail on its bad input: a clean result, `bist_fail` low and two port-B passes in a run that the reset missed, the drop flag of the first words, and a second rise of `bist_done`.
- `make sram-pin-join` has no bad input in the repository. It was seen to fail at three pins on r45's final database, and the ECO stage's own run of it failed at the same pins on the first round's database of r46; `make ci` rebuilds neither. The GDS check, `make antenna-gds`, has its generated bad case in `make ci`.
- The main bench holds 12 runs, which is the most that sign-off's bench check takes, so a further test must go into an existing run.

Release tags are not moved. v1.1 was moved once, from bbc28c7 to eeeabc7, before this rule, and a correction after a release gets a new release number.

## Release 1.1

Release 1.1 builds the clock structure of the specification (section Clock tree) in the flow and brings single-stream fallback power under the specification's limit with margin. The RTL is unchanged. The build is run r39 (runs/r39_release_build.rst): `make route` on a clean checkout of commit d8b2a84 with build/ empty (run r38), then `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit dbf48c9, whose inputs of synthesis to routing are those of d8b2a84, so that the ECO stage, finishing, sign-off and the own checks ran on that build. The release commit, eeeabc7, adds only the records and documents of r39 to dbf48c9 and is tagged v1.1. The tag first stood on bbc28c7, the build r36, in which stream 1's subtree did not stop whole; it was moved to the release commit of r39. Run r40 then rebuilt the release commit with build/ empty, synthesis to sign-off in one `make signoff SIGNOFF_ARGS=--record`, and gave the same databases, the same verdicts and an unchanged runs/signoff.csv (runs/r40_clean_build.rst).

| run | command | verdict |
|---|---|---|
| r39 | `make signoff SIGNOFF_ARGS=--record`, which renewed runs/signoff.csv | SIGNOFF PASS, 30 checks passed, frozen, rebuilt, levels and record not applicable |
| r39 release | `signoff run signoff/bharani.toml --release` on a second clean checkout of the release commit, eeeabc7, reading r39's build | SIGNOFF PASS, 31 checks passed (record among them: 17 of 17 figures agree), frozen, rebuilt and levels not applicable |
| r40 | `make signoff SIGNOFF_ARGS=--record` on a clean checkout of the release commit eeeabc7 with build/ empty, synthesis to sign-off in one command (runs/r40_clean_build.rst) | SIGNOFF PASS, 30 checks passed; every stage log and every verdict line equal to r38's and r39's, runs/signoff.csv unchanged |
| r40 release | `signoff run signoff/bharani.toml --release` on a second clean checkout of eeeabc7, reading r40's build | SIGNOFF PASS, 31 checks passed (record: 17 of 17 figures agree), frozen, rebuilt and levels not applicable |
| r36, r36 release | the first build of release 1.1 and its release run (runs/r36_release_build.rst) | SIGNOFF PASS both; stream 1's subtree did not stop whole |

- The structure (flow/pre_cts.tcl, flow/clock_tree.tcl, flow/post_cts.tcl): port branches with copies of the gates in front of port registers, the tree builder's latency balancing off, leaves split at 250 um, padding on the port branches only, scan chains reordered along the tree, and a check of the result that `make clock-tree-check` repeats and `make clock-tree-bad` breaks.
- The ECO stage (flow/eco.tcl, flow/input_reference.tcl, flow/clock_fallback.tcl) takes out the tree and padding buffers that serve only gates that stop in fallback, places the port branches' last padding on extracted wires (below a gate that stops in fallback), reads the SDC after its extraction and times each input from the register that each corner would choose, keeps nets over the fanout limit only by antenna diodes out of design repair, gives registers below its new padding more hold uncertainty for its repair and keeps their clock's setup uncertainty, and buffers SRAM outputs that routing left near their limit in a second round of routing.
- The trials that led there are runs r29 to r35 (runs/r29_clock_trials.rst, r30_clock_structure.rst, r31_branch_drive.rst, r32_branch_at_port.rst, r34_input_reference.rst); the findings of the reviews of the clock plan are in doc/design_review.rst (DR-19 to DR-29).
- One own check still fails, so `make signoff` exits nonzero, as in release 1.0: the Liberty models disagree with flat timing at every corner (`make views-ports`). It is not a check of the sign-off command; doc/integration.rst gives the figures.
- Stream 1's subtree stops whole in r39: the ECO stage's check finds no clock buffer on the final database that serves only gates that stop in fallback (`make clock-fallback-check`, 1,968 buffers traced; `make clock-fallback-bad` shows it naming the buffers that the stage takes out on the clock-tree stage's database). In r36 ten cells on `clk_dec`, two tree buffers and eight padding buffers, ran in fallback above stream 1's stopped gates and served only them. The trials on the way were r37 and r38 (runs/r37_fallback_subtree.rst, runs/r38_release_build.rst): r38 signed off clocks, slack and electrical with setup at only +0.009 ns, because the ECO stage had timed the registers below its new padding without their setup uncertainty.
- The ECO stage's own `read_spef` does not find one clock net and one clock gate of the SPEF that it writes (STA-1650, STA-1648): both are named `clonenet_1_u_obuf/...` and `clone_1_u_obuf/...`, copies that timing repair made of stream 0's writer gate. The database keeps the netlist's 187 module instances, and the timer finds both objects by name, so the likely cause is that the SPEF reader takes the part before the first `/` for a module instance, which does not exist for these names; the reader's source was not read. The net is timed on placement estimates within the stage; sign-off extracts on its own.
- The pending list is empty.

Release 1.0 is commit 2a15529, tagged v1.0, and stays buildable from that tag. Its runs, r28 and the release run on a second clean checkout, both gave **SIGNOFF PASS** (runs/r22_eco_on_r18.rst); it missed fallback power (60.2%, estimate) and the port timing of the models.

The RTL of commit 183a0e8 was frozen for releases 1.0 and 1.1. Commits f6e8a96, 833d94a and 211de1f are the only RTL changes since.

## Targets

Figures are from r46, the layout of the current RTL and flow, on the final database of the ECO stage; where release 1.1's figure (r39) differs, it stands beside in the last column. Power figures rest on the SRAMs' typical-only Liberty and are estimates.

| target | specification | measured | run | state | release 1.1 (r39) |
|---|---|---|---|---|---|
| setup, every mode and corner | met | +0.252 ns worst (func, slow), stream 0's slicer `d_re_booth[1]` to its phase detector's `pe[1]` | r46 | met | +0.097 ns |
| hold, every mode and corner | met | +0.079 ns worst (func, fast), the `clk_dec` reset synchronizer to the scan input of BIST's port-B address `bist_addr[5]` | r46 | met | +0.042 ns |
| port budgets (inputs, outputs) | the locked budgets per interface | met, `ahb_hrdata` and the scan inputs included | r46 | met | |
| port-register skew | 0.5 ns (func), 1.2 ns (test) | 0.405 ns worst of the three clocks over every mode and corner (`clk_sym`, test modes, slow); 0.337 ns `clk_dec` (func, slow) | r46 | met | 0.183 / 0.418 / 0.212 ns |
| clock-pin slew at typical | 150 ps | 102.99 ps worst | r46 | met | 105.18 ps |
| slew, capacitance | the kit's and the SRAMs' limits | met; worst SRAM input slew 0.529 ns against 0.595 ns, worst SRAM output load 58.76 fF against 64 fF (slow) | r46 | met | |
| loop latency | at most 14 cycles | 13 | r46, bench loop run | met | |
| throughput | 1 symbol per stream per cycle | 1.0 | r46, bench workload run | met | |
| logic cells, buffers aside | 275,000 | sign-off's size check passes; synthesis gives 144,837 cells | r46 | met | 144,864 |
| die area, utilization | 4,300,000 um2, outline fixed at freeze | 4,298,990 um2, 58% | r46 | met | 59% |
| routing | clean | 0 router violations; sign-off's routing and antenna checks pass | r46 | met | |
| antenna ratios on the GDS, SRAM layouts included | the kit's limit of 200 for a gate until its net reaches a diode or driver | no gate over the limit in any of 31 rules; every SRAM input meets a diode or driver within a ratio of 57.5 of outside metal (`make sram-pin-join`, bound 100) | r46, `make antenna-gds`, `sram-pin-join` | met | |
| static IR drop | 1.6% per rail | 0.66% VDD, 0.65% VSS (7.87 and 7.84 mV) at the full-load window's power | r46 | met | 0.47% / 0.53% at workload power |
| DRC | clean | sign-off's drc check passes (the kit's main rules) | r46 | met | |
| LVS | clean | sign-off's lvs check passes | r46 | met | |
| line and branch coverage | 90% each | 98.39% and 97.59% | `make function` on bbed305 | met | |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30 and 16 of 20, main bench alone | `make function` on bbed305 | met | 26 of 30, 15 of 20 |
| gate-level runs | every run passes on both netlists | 24 of 24 | r46 | met | |
| scan shift through every chain | every chain flushes | 8 of 8 (743 x5, 742, 647, 464 flops) | r46, `make scan-shift` | met | 743 x5, 742, 647, 464 |
| BIST on the final netlist, with a faulty memory | passes, and `bist_fail` rises | good memories: passes with `bist_fail` low; faulty memory: `bist_fail` rises and the run fails | r46, `make bist-gates`, `bist-gates-faulty` | met | |
| control outputs known after each reset | no X or Z | 15 outputs known at 8 snapshots and 3786 edges | r46, `make reset-x` | met | |
| floorplan and scan rules on the final database | every rule | 158 of 158 | r46, `make check-floorplan-final` | met | |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode | built; LEF and Liberty agree, 37 of 37 | r46, `make views`, `views-check` | met | |
| Liberty port arcs against flat timing with SPEF | within 20 ps or 3% at every corner | 9 of 9 corners and modes agree | r46, `make views-ports` | met | 0 of 3 corners |
| workload power (sign-off) | none | 104.76 mW over the full-load window (estimate) | r46 | - | 71.95 mW over the workload window |
| full-load standard-cell power | not above release 1.0's (98.007 mW) | 92.086 mW (estimate) | r46, `make power` | met | 92.502 mW |
| idle power / full load | at most 15% | 2.4% (estimate) | r46, `make power` | met | |
| fallback power / full load | at most 60% (release 1.1: at most 59.5%) | 58.9% (estimate) | r46, `make power` | met | 59.0% |
| flops behind clock gates | at least 95% | 98.7%, 5,493 of 5,568 | r46, `make power` | met | 5,493 of 5,568 |
| idle SRAM power | leakage only | 1.628 uW, the SRAMs' leakage (estimate) | r46, `make power` | met | |

The timer correlation behind the build is in runs/r18_correlation.rst, the fallback breakdown of release 1.0 in runs/r17_fallback_power.rst and the latency padding trial in runs/r21_padding_trial.rst.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off command, version 1.6), OpenROAD-flow-scripts with the ihp-sg13g2 platform in `$FLOW_HOME`, Yosys with read_slang, OpenROAD, OpenSTA (`sta`, for `make chip-timing`), Verilator 5, Icarus Verilog 13, KLayout (for `make antenna-gds`) and Python 3 with NumPy, pytest and the klayout module.
The IHP SG13G2 kit is read from `$PDK_ROOT`, and none of its files is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks, the flow through global placement, the floorplan check, the reset run, the stream-off, review-case, BIST, bridge, interrupt, port-B and commit reset runs on the RTL, the bad-input runs of the own checks and the early sign-off run |
| `make function` | `signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, written under build/flow; `final` runs the ECO stage on the routed database and finishes the design in the flow variant eco, whose final files sign-off, the views and the own checks read |
| `make power` | the three power figures, the gated-flop share and idle SRAM power (`make power-bad` shows it failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`make check-floorplan-bad` shows it failing; `check-floorplan-final` reads the final database) |
| `make eco` | the ECO stage on a copy of the routed database (flow/eco.tcl), which `make final` runs: repairs inside incremental global routing, reroutes only changed nets and finishes in the flow variant eco |
| `make views` | the hand-off views from the final database: GDS, abstract LEF, one Liberty model for each corner written from flat timing in every mode (`make views-flat`, `scripts/flat_model.py`), netlists, SPEF and the mode SDCs (`make views-check` holds LEF and Liberty together) |
| `make views-ports` | holds every model to flat timing of every mode at the ends of each table axis and at 0.02 pF: setup, hold, latest and earliest clock-to-output, the port registers' clock arrival (`make views-ports-bad`) |
| `make chip-timing` | times a small chip netlist of our own with the block as its one model file and as its netlist with SPEF, at every corner in the func and shift modes, and compares each port group's worst slack (`make chip-timing-bad` must fail on release 1.1's late-only model) |
| `make scan-enable-timing` | the worst setup and hold slack from `scan_en` to each clock's scan-enable pins, in both test modes at every corner |
| `make eco-extraction-check` | holds the ECO stage's log to reading its own extractions with no STA-1650 or STA-1648 warning (`make eco-extraction-check-bad`) |
| `make signoff` | builds the design, runs `signoff run signoff/bharani.toml` beside the views and every own check on the final database and netlist, then draws the drop maps; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make scan-shift`, `reset-x`, `bist-gates`, `bist-gates-faulty` | scan flush through every chain, four-state reset run in Icarus, and BIST with good and faulty memories on a netlist |
| `make reset-hold` | the kit's flops and latches with a reset or set held from time 0 behind stopped or gated clocks, in the kit's tables and in the two-state models that the Verilator netlist runs use (`make reset-hold-bad` fails on edge-only models) |
| `make antenna-gds` | the final GDS, SRAM layouts included, against a copy of the kit's antenna deck made at run time that credits a diode or driver only from the metal that joins it; over half an hour (`make antenna-gds-bad`) |
| `make sram-pin-join` | for every SRAM input on the final database, the metal that its pin reaches on each level before a diode or driver joins, over the LEF's gate area; fails a pin at 100, half the kit's limit, since the SRAM's own wire is not counted (seconds; seen to fail at three pins on r45's final database and, within r46's ECO stage, on its first round's database) |
| `make stream-off`, `stream-off-gates` | BIST and an output-buffer restart with stream 1 switched off, on the RTL and on the final netlist (`make stream-off-bad` shows it failing on two patched copies of the RTL) |
| `make review-cases` | two cases of the clock plan worked through the RTL: the LMS slot counter's copy in fallback, and the clears of a switch-on (`make review-cases-bad`) |
| `make bist-reset`, `bist-reset-fault` | a failing BIST run with a 1 ns symbol reset swept from 200 ns before to 40 ns after the rise of `bist_done`, on the RTL, failed by a decoder reset or by a planted port-B memory fault; each trial must abort or end with its whole result (`make bist-reset-bad`, `bist-reset-fault-bad`) |
| `make bridge-reset` | bridge reads with a 1 ns symbol reset and bridge writes with a 3 ns fabric reset swept over the access, at ten `clk_fab` phases; reads must end with ERROR or the value, writes leave the old or the whole new value (`make bridge-reset-bad`) |
| `make irq-reset` | the interrupt report crossing alone, with 1 to 10 ns symbol resets swept over the first 60 ns of a report: the lock copy must read 00 within its bound, and early events must be taken once (`make irq-reset-bad`) |
| `make portb-reset` | BIST during traffic with a 1 ns or 100 ns decoder reset swept around the port-B request at four `clk_dec` phases: the run ends with the buffers' fail bits exactly when the reset's export met the port-B wait, no port-B pass runs after the run, and the ports deliver words within the restart bound (`make portb-reset-bad`) |
| `make commit-reset`, `commit-reset-bad` | the main bench's `commit_reset` run built on its own, on the RTL or on the copy with the commit mend taken out, where it must fail |
| `make clock-tree-check`, `scan-follow-check` | the flow's own checks of the clock tree and of the scan reorder, run again on the tree stage's database (`make clock-tree-bad`, `scan-follow-bad` break each rule once) |
| `make clock-fallback-check`, `clock-fallback-bad` | the ECO stage's check that no clock buffer serves only gates that stop in fallback, on the final database, and on the tree stage's database, where it must name the buffers that the ECO stage takes out |
| `make clock-power` | the clock network's power by part of the tree, at full load, in fallback and idle (`make clock-power-bad`) |
| `make final-metrics-split` | times the final database with the routed or the func SDC and the nominal or scaled extraction, which splits the flow's metrics file's slack from sign-off's (runs/r39_release_build.rst) |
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
