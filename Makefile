FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/bharani/base
REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/bharani/base
PLAN_DIR   = $(FLOW_WORK)/plan
# The flow repeats exactly only at one thread count, so it is pinned to the count of the recorded runs.
ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
             PLAN_DIR=$(PLAN_DIR) NUM_CORES=6 $(ORFS_ARGS)
OPENROAD   = openroad -no_init -no_splash -threads 8 -exit -python

.PHONY: synth plan floorplan place cts route final base-final eco function model-test cases ci ci-flow pictures picture-routed check-floorplan check-floorplan-bad early report-place clean-flow

# STAGES
synth:
	$(ORFS) synth

# The outline follows the synthesized area, so the plan is derived again after every synthesis. Unchanged files
# keep their time stamps.
plan: synth
	python3 scripts/floorplan.py --synth-report $(REPORTS)/synth_stat.txt --out $(PLAN_DIR)

floorplan: plan
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# FINISH
# The ECO stage finishes the routed design in the flow variant eco, and its final database, netlist, SPEF and GDS are
# what sign-off, the views and the own checks read. The flow's own finishing steps stay available as base-final.
FINAL       = $(ECO_RESULTS)

final: eco

base-final: route
	$(ORFS) finish

# ECO
# The ECO stage repairs clock-pin slew, slew and capacitance, setup and hold on the extracted routed database, routes
# again only the nets whose pins changed and finishes the design in the flow variant eco. The outputs of an earlier
# run are removed first, so that a failed run leaves no final files behind. It runs again only when the routed
# database or the script has changed.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bharani/eco
ORFS_ECO    = $(ORFS) FLOW_VARIANT=eco

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/eco.tcl flow/sram_diodes.tcl flow/clock_slew.tcl flow/macro_pins.tcl flow/clock_tree.tcl flow/clock_fallback.tcl flow/input_reference.tcl scripts/spef_without_nets.py
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/5_route_eco_failed.odb $(ECO_RESULTS)/6_*
	cp $(RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_pre_eco.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_pre_eco.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS_ECO) do-finish do-gds

# The ECO stage must time every net that it repairs on its own extraction: its log must show the extractions read,
# no STA-1650 or STA-1648 warning and a clean routing check. The bad log has two such warnings after the first read
# and stops before the routing check.
ECO_LOG ?= $(FLOW_WORK)/logs/ihp-sg13g2/bharani/eco/5_4_eco.log

.PHONY: eco-extraction-check eco-extraction-check-bad
eco-extraction-check:
	python3 scripts/eco_log_check.py $(ECO_LOG)

eco-extraction-check-bad:
	@mkdir -p $(FLOW_WORK)
	python3 scripts/eco_log_check.py tests/cases/eco_log_bad.log > $(FLOW_WORK)/eco_log_bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  3 warnings STA-1648, STA-1650: ' $(FLOW_WORK)/eco_log_bad.txt
	grep -E '^FAIL  .* has no clean routing check line' $(FLOW_WORK)/eco_log_bad.txt
	grep -E '^ECO EXTRACTION FAIL' $(FLOW_WORK)/eco_log_bad.txt

# FUNCTION
# Sign-off's function checks need only the sources. A run empties its own folder, so each gets one.
function:
	signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# CONTINUOUS INTEGRATION
ci: model-test function ci-flow check-floorplan-bad power-bad power-vcd-ids clock-power-bad reset-x reset-x-bad \
    reset-hold reset-hold-bad stream-off stream-off-bad review-cases review-cases-bad bist-reset bist-reset-bad \
    bist-reset-fault bist-reset-fault-bad bridge-reset bridge-reset-bad irq-reset irq-reset-bad portb-reset portb-reset-bad \
    commit-reset-bad views-check-bad views-ports-bad ir-map-bad eco-extraction-check-bad antenna-gds-bad early

# The stage reports are skipped here to keep within the time of a landing.
ci-flow:
	$(MAKE) --no-print-directory floorplan ORFS_ARGS=SKIP_REPORT_METRICS=1
	$(ORFS) 3_3_place_gp SKIP_REPORT_METRICS=1
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	$(OPENROAD) scripts/check_floorplan.py -- --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk --global-placement

# The checker must reject this layout, which has a capture SRAM turned the wrong way and an antenna pin on the
# north edge, and name both faults.
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	$(OPENROAD) scripts/check_floorplan.py -- --def tests/cases/floorplan_bad.def --config flow/config.mk \
	  > $(FLOW_WORK)/floorplan_bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  (u_cap0 is turned R90|every signal pin on its planned edge)' $(FLOW_WORK)/floorplan_bad.txt

early:
	signoff run signoff/bharani.toml --early $(RESULTS)/3_3_place_gp.odb

# The layout and congestion pictures of the README, from the globally routed database.
pictures:
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(CURDIR) LAYOUT_ODB=$(RESULTS)/5_1_grt.odb LAYOUT_DIR=$(CURDIR)/doc/images \
	  openroad -gui -no_splash -threads 8 -exit flow/save_layout.tcl

# The picture of the routed design at the head of the README.
picture-routed:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(FINAL)/6_final.odb LAYOUT_DIR=$(CURDIR)/doc/images \
	  openroad -gui -no_splash -threads 4 -exit flow/save_routed.tcl

report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl REPORT_STAGE=3_place REPORT_CONGESTION=1 RUN_LOG_NAME_STEM=3_place_timing

clean-flow:
	rm -rf $(FLOW_WORK)

# POWER
# Figures at the typical corner from gate-level activity of the workload, idle and fallback runs, on the placed
# database once the flow has written it and on the synthesized netlist before that.
.PHONY: power power-bad

power:
	python3 scripts/power_figures.py --build $(CURDIR)/build/power

# Every run gets the same hand-made activity, with a sample in every cycle, so idle and fallback equal full load
# and both figures must fail.
power-bad:
	@mkdir -p build/power
	python3 scripts/power_figures.py --stage synth --build $(CURDIR)/build/power/bad \
	  --activity workload=tests/cases/power_busy_idle.vcd --activity idle=tests/cases/power_busy_idle.vcd \
	  --activity fallback=tests/cases/power_busy_idle.vcd > build/power/bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  idle standard-cell power 100.0% of full load' build/power/bad.txt
	grep -E '^FAIL  fallback standard-cell power 100.0% of full load' build/power/bad.txt

# OpenSTA's read_vcd stops on a real variable whose identifier code starts with '#'. The hand-made dump has one, beside
# wires and a vector with such codes: read as simulated it must fail, and after the rename of power_figures.py, which
# renames the real variable's code alone, it must annotate.
.PHONY: power-vcd-ids
power-vcd-ids:
	@mkdir -p build/vcd
	VCD_CASE_DUMP=tests/cases/vcd_hash_id.vcd PROJECT_DIR=$(CURDIR) openroad -no_init -no_splash -exit \
	  tests/vcd/read_case.tcl > build/vcd/raw.txt 2>&1; test $$? -ne 0
	grep -E 'read_case.tcl, [0-9]+ stoll' build/vcd/raw.txt
	python3 -c 'import sys; sys.path.insert(0, "scripts"); from power_figures import plain_vcd_ids; \
	  assert plain_vcd_ids("tests/cases/vcd_hash_id.vcd", "build/vcd/renamed.vcd") == 1'
	VCD_CASE_DUMP=build/vcd/renamed.vcd PROJECT_DIR=$(CURDIR) openroad -no_init -no_splash -exit \
	  tests/vcd/read_case.tcl > build/vcd/renamed.txt 2>&1
	grep -E '^vcd +3$$' build/vcd/renamed.txt

# CLOCK NETWORK POWER
# The clock network's power by part of the tree, read as make power reads it, from a database after the clock tree
# and the dumps that make power simulated from that same database. CLOCK_POWER_ARGS takes further padding patterns
# (--padding 'pattern') and fallback groups of stopped gates (--group 'label=regex').
.PHONY: clock-power clock-power-bad

CLOCK_POWER_DB       ?= $(CURDIR)/build/power/final/6_final.odb
CLOCK_POWER_SDC      ?= $(CURDIR)/build/power/final/6_final.sdc
CLOCK_POWER_ACTIVITY ?= $(CURDIR)/build/power/final
CLOCK_POWER_ARGS     ?=

clock-power:
	python3 scripts/clock_power.py --db $(CLOCK_POWER_DB) --sdc $(CLOCK_POWER_SDC) --activity $(CLOCK_POWER_ACTIVITY) \
	  --work $(CURDIR)/build/clock_power $(CLOCK_POWER_ARGS)

# The globally placed database has no clock tree, and the hand-made activity names only the ports, so the breakdown
# must refuse both.
clock-power-bad:
	@mkdir -p build/clock_power
	python3 scripts/clock_power.py --db $(RESULTS)/3_3_place_gp.odb --sdc $(RESULTS)/2_floorplan.sdc \
	  --dump workload=tests/cases/power_busy_idle.vcd --dump fallback=tests/cases/power_busy_idle.vcd \
	  --dump idle=tests/cases/power_busy_idle.vcd --work $(CURDIR)/build/clock_power/bad \
	  > build/clock_power/bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  .*/3_3_place_gp.odb has a clock tree \(0 clock buffers' build/clock_power/bad.txt
	grep -E '^FAIL  workload activity annotates [0-9]+ of [0-9]+ pins' build/clock_power/bad.txt

# HAND-OFF VIEWS
# Every view comes from the routed database in a session of its own, and each Liberty corner alone. Set VIEWS_ODB,
# VIEWS_GDS, VIEWS_SDC and VIEWS_OUT to build them from another database, and VIEWS_PARASITICS=placement for one that
# is not routed yet (no SPEF then).
.PHONY: views views-gds views-lef views-netlist views-spef views-flat views-lib views-lib-late views-sdc views-check \
        views-check-bad views-ports views-ports-bad

VIEWS_ODB        ?= $(FINAL)/6_final.odb
VIEWS_GDS        ?= $(FINAL)/6_final.gds
VIEWS_SDC        ?= $(CURDIR)/constraints/func.sdc
VIEWS_OUT        ?= $(CURDIR)/build/views
VIEWS_THREADS     = 4
VIEWS_PARASITICS ?= spef
VIEWS_CORNERS     = slow typ fast
VIEWS_MODES       = func shift capture
VIEWS_RUN         = VIEWS_ODB=$(VIEWS_ODB) VIEWS_GDS=$(VIEWS_GDS) VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_OUT) \
                    VIEWS_PARASITICS=$(VIEWS_PARASITICS) PROJECT_DIR=$(CURDIR) \
                    openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(CURDIR)/flow/write_views.tcl

# A step's log is kept, and its tail shown when the step fails or stops short of its last line.
views_step = mkdir -p $(VIEWS_OUT)/logs && echo "views: $(1)" && $(2) $(VIEWS_RUN) > $(VIEWS_OUT)/logs/$(1).log 2>&1 \
             && grep '^views: .* done in' $(VIEWS_OUT)/logs/$(1).log || { tail -n 20 $(VIEWS_OUT)/logs/$(1).log; exit 1; }

views: views-gds views-lef views-netlist views-spef views-sdc views-lib views-lib-late

views-gds:
	@$(call views_step,gds,VIEWS_STEP=gds)

views-lef:
	@$(call views_step,lef,VIEWS_STEP=lef)

views-netlist:
	@$(call views_step,netlist,VIEWS_STEP=netlist)

views-spef:
ifeq ($(VIEWS_PARASITICS),spef)
	@$(call views_step,spef,VIEWS_STEP=spef)
else
	@echo "views: no SPEF, since VIEWS_PARASITICS is $(VIEWS_PARASITICS)"
endif

views-sdc: views-spef
	@for mode in $(VIEWS_MODES); do $(call views_step,sdc_$$mode,VIEWS_STEP=sdc VIEWS_MODE=$$mode); done

# FLAT PORT TIMING
# scripts/port_timing.tcl times every port of the views' netlist with its SPEF, one session a corner and mode, on a
# grid of input slews, output loads and clock slews that the model's tables take as their points. Three sessions run
# at a time, and a report is removed before its run, so that a failed session cannot leave an old one behind.
# PORTS_DERATE=none times the netlist without the derates, which shows how far the rest of a model agrees; such a
# run never passes.
MODEL_SLEWS       = 0.02 0.2 0.8
MODEL_LOADS       = 0.002 0.02 0.15
MODEL_CLOCK_SLEWS = 0.05 0.4
PORTS_DERATE     ?= func

port_runs = mkdir -p $(1) && printf '%s\n' $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(corner)_$(mode))) | \
  xargs -P 3 -I{} sh -c 'run={}; rm -f $(1)/$$run.txt; echo "ports: $$run"; \
    PORTS_CORNER=$${run%_*} PORTS_MODE=$${run\#*_} PORTS_VIEWS=$(VIEWS_OUT) PORTS_REPORT=$(1)/$$run.txt \
    PORTS_DERATE=$(PORTS_DERATE) PORTS_SLEWS="$(MODEL_SLEWS)" PORTS_LOADS="$(MODEL_LOADS)" \
    PORTS_CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS)" timeout 2400 openroad -no_init -no_splash -threads 3 -exit \
    $(CURDIR)/scripts/port_timing.tcl > $(1)/$$run.log 2>&1 || { tail -n 20 $(1)/$$run.log; exit 1; }'

views-flat: views-netlist views-spef views-sdc
	@$(call port_runs,$(VIEWS_OUT)/flat)

# TIMING MODELS
# One Liberty file a corner, written from the flat timing of every mode (scripts/flat_model.py), and the late-only
# model of release 1.1, which only the chip-level timing test reads, as its bad input.
views-lib: views-flat views-lef
	@mkdir -p $(VIEWS_OUT)/lib
	@for corner in $(VIEWS_CORNERS); do \
	  rm -f $(VIEWS_OUT)/lib/bharani_$$corner.lib; \
	  python3 scripts/flat_model.py --flat $(VIEWS_OUT)/flat --corner $$corner --lef $(VIEWS_OUT)/bharani.lef \
	    --out $(VIEWS_OUT)/lib/bharani_$$corner.lib || exit 1; \
	done

views-lib-late: views-spef
	@for corner in $(VIEWS_CORNERS); do $(call views_step,lib_late_$$corner,VIEWS_STEP=lib_late VIEWS_CORNER=$$corner); done

views-check:
	python3 scripts/views_check.py --lef $(VIEWS_OUT)/bharani.lef \
	  --lib $(foreach corner,slow typ fast,$(VIEWS_OUT)/lib/bharani_$(corner).lib)

# The check must reject these hand-written views, which have irq on Metal1, irq turned into an input at typical and
# a fast model that repeats the typical delays.
views-check-bad:
	@mkdir -p build/views
	python3 scripts/views_check.py --lef tests/cases/views_bad/bharani.lef \
	  --lib $(foreach corner,slow typ fast,tests/cases/views_bad/bharani_$(corner).lib) > build/views/check_bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  LEF signal pins on Metal2 to Metal5 only .*off those layers: irq' build/views/check_bad.txt
	grep -E '^FAIL  typ Liberty pin directions match the LEF \(not irq input/output\)' build/views/check_bad.txt
	grep -E '^FAIL  every delay is longer at typ than at fast' build/views/check_bad.txt

# PORT TIMING OF THE MODELS
# The flat timing runs again in sessions of its own, and the comparison reads every corner and mode that ran.
PORTS_OUT ?= $(CURDIR)/build/ports

views-ports:
	@status=0; $(call port_runs,$(PORTS_OUT)) || status=1; \
	python3 scripts/port_timing.py --flat $(PORTS_OUT) --lib $(VIEWS_OUT)/lib --corners $(VIEWS_CORNERS) \
	  --modes $(VIEWS_MODES) || status=1; \
	exit $$status

# Hand-written reports and models of a few ports. The typical model has the latest clock-to-output of irq 0.3 ns
# later than the flat report beside it, the fast report stops short of its end line, and the slow model has one
# clock-to-output arc for irq, so that its earliest equals its latest. The check must fail on irq alone at typical
# and slow, and refuse the fast corner.
views-ports-bad:
	@mkdir -p build/ports
	python3 scripts/port_timing.py --flat tests/cases/ports_bad --lib tests/cases/ports_bad --corners slow typ fast \
	  --modes func > build/ports/bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  typ func model agrees' build/ports/bad.txt
	grep -E '^FAIL  typ func irq latest clock-to-output rise to clk_fab at 0.02 and clock slew 0.05: .* \+0\.300 ns$$' build/ports/bad.txt
	! grep -E '^FAIL  typ func ' build/ports/bad.txt | grep -v -E '^FAIL  typ func (model agrees|irq )'
	grep -E '^FAIL  slow func irq (rise|fall) to clk_fab: the model.s earliest clock-to-output equals its latest' build/ports/bad.txt
	! grep -E '^FAIL  slow func ' build/ports/bad.txt | grep -v -E '^FAIL  slow func (model agrees|irq )'
	grep -E '^FAIL  fast func cannot be compared: .*no end line' build/ports/bad.txt
	grep -E '^PORT TIMING FAIL  0 of 3 corners and modes agree' build/ports/bad.txt

# SCAN ENABLE TIMING
# The worst setup and hold slack from scan_en to each clock's scan-enable pins, in both test modes at every corner,
# for the run record. Sign-off's slack check judges them; this target only reports, and fails when a session does.
SCAN_ENABLE_OUT ?= $(CURDIR)/build/scan_enable

.PHONY: scan-enable-timing
scan-enable-timing:
	@mkdir -p $(SCAN_ENABLE_OUT) && rm -f $(SCAN_ENABLE_OUT)/*.txt
	@printf '%s\n' $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,shift capture,$(corner)_$(mode))) | \
	  xargs -P 3 -I{} sh -c 'run={}; SCAN_ENABLE_CORNER=$${run%_*} SCAN_ENABLE_MODE=$${run#*_} SCAN_ENABLE_VIEWS=$(VIEWS_OUT) \
	    SCAN_ENABLE_REPORT=$(SCAN_ENABLE_OUT)/$$run.txt timeout 1800 openroad -no_init -no_splash -threads 2 -exit \
	    $(CURDIR)/scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_OUT)/$$run.log 2>&1 || { tail -n 20 $(SCAN_ENABLE_OUT)/$$run.log; exit 1; }'
	@for run in $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,shift capture,$(corner)_$(mode))); do \
	  grep -q '^end$$' $(SCAN_ENABLE_OUT)/$$run.txt || { echo "scan-enable-timing: $$run stopped short"; exit 1; }; \
	  sed -n 's/^\(clk_[a-z]*\) \(setup\|hold\) slack \(\S*\) endpoint \(\S*\)$$/'"$$run"' \1 \2 \3 \4/p' $(SCAN_ENABLE_OUT)/$$run.txt; \
	done

# CHIP-LEVEL TIMING OF THE MODEL
# A small chip (tests/cases/chip/chip.v) times every signal port of the block against chip registers, with the block
# read once as its Liberty model of the corner and once as its netlist with SPEF, in the func and shift modes. The
# comparison reads every report. A report is removed before its run, so that a failed session cannot leave an old one
# behind. OpenSTA runs the sessions. OpenROAD's link_design flattens the chip, so that read_spef -path finds no block
# instance, and with -hier it leaves the block's output nets without their parasitics.
CHIP_MODEL_DIR ?= $(VIEWS_OUT)/lib
CHIP_VIEWS     ?= $(VIEWS_OUT)
CHIP_OUT       ?= $(CURDIR)/build/chip
CHIP_MODES      = func shift
CHIP_JOBS      ?= 4

chip_runs = mkdir -p $(1) && printf '%s\n' $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(CHIP_MODES),$(corner)_$(mode)_model $(corner)_$(mode)_flat)) | \
  xargs -P $(CHIP_JOBS) -I{} sh -c 'run={}; rest=$${run\#*_}; rm -f $(1)/$$run.txt; echo "chip: $$run"; \
    CHIP_CORNER=$${run%%_*} CHIP_MODE=$${rest%_*} CHIP_READING=$${rest\#*_} CHIP_MODEL_DIR=$(2) CHIP_VIEWS=$(CHIP_VIEWS) \
    CHIP_REPORT=$(1)/$$run.txt PROJECT_DIR=$(CURDIR) timeout 1800 sta -no_init -no_splash -threads 4 -exit \
    $(CURDIR)/scripts/chip_timing.tcl > $(1)/$$run.log 2>&1 || { tail -n 20 $(1)/$$run.log; exit 1; }'

.PHONY: chip-timing chip-timing-bad

chip-timing:
	python3 tests/cases/chip/gen_chip.py --check
	@status=0; $(call chip_runs,$(CHIP_OUT),$(CHIP_MODEL_DIR)) || status=1; \
	python3 scripts/chip_timing.py --reports $(CHIP_OUT) --corners $(VIEWS_CORNERS) --modes $(CHIP_MODES) || status=1; \
	exit $$status

# The late-only model of release 1.1 carries no derates, takes the latest clock-to-output as the earliest too and has
# no scan_en arcs. Every session must run, and the comparison must fail on the hold of ahb_hrdata at the slow corner,
# which the model makes more than 3 ns too optimistic, and on scan_en, which the model leaves untimed.
chip-timing-bad:
	@$(call chip_runs,$(CHIP_OUT)/bad,$(VIEWS_OUT)/lib_late)
	python3 scripts/chip_timing.py --reports $(CHIP_OUT)/bad --corners $(VIEWS_CORNERS) --modes $(CHIP_MODES) \
	  > $(CHIP_OUT)/bad.txt 2>&1; test $$? -eq 1
	! grep -E '^FAIL  .*(cannot be compared|not in the|no port in|no path in the flat)' $(CHIP_OUT)/bad.txt
	grep -E '^FAIL  slow func host_outputs ahb_hrdata hold: model [0-9.]+ ns, flat [0-9.]+ ns, difference \+[3-9]\.' \
	  $(CHIP_OUT)/bad.txt
	grep -E '^FAIL  slow shift scan_enable_clk_sym setup: no path in the model reading$$' $(CHIP_OUT)/bad.txt
	grep -E '^CHIP TIMING FAIL' $(CHIP_OUT)/bad.txt

# GATE-LEVEL AND RESET SIMULATION
# The netlists come from the flow's final database unless another is given, e.g. make scan-shift
# SCAN_NETLIST=/path/to/4_cts.v (tests/gates/write_netlist.tcl writes one from a copy of a database). Each target
# rebuilds its simulator in its own folder under build/.
SCAN_NETLIST ?= $(FINAL)/6_final.v
SIM_WORK      = $(CURDIR)/build/sim
SIM_THREADS   = 4

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-hold reset-hold-bad bist-gates bist-gates-faulty

scan-shift:
	python3 tests/gates/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/scan --threads $(SIM_THREADS)

# The copy has the SCD and D connections of the middle flop of chain 3 swapped, and the SCE of the middle flop of
# chain 5 tied low. Chain 3 must fail both the trace and the shift, and chain 5, which still traces whole, the shift.
scan-shift-bad:
	@mkdir -p $(SIM_WORK)
	python3 tests/cases/scan_break.py --netlist $(SCAN_NETLIST) --out $(SIM_WORK)/scan_broken.v
	python3 tests/gates/scan_shift.py --netlist $(SIM_WORK)/scan_broken.v --work $(SIM_WORK)/scan_bad \
	  --threads $(SIM_THREADS) > $(SIM_WORK)/scan_bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  chain 3 can be followed' $(SIM_WORK)/scan_bad.txt
	grep -E '^FAIL  chain 3: .*zeros none, ones none, random none' $(SIM_WORK)/scan_bad.txt
	grep -E '^PASS  chain 5 runs from scan_in\[5\] to scan_out\[5\]' $(SIM_WORK)/scan_bad.txt
	grep -E '^FAIL  chain 5: scan_out\[5\] repeats' $(SIM_WORK)/scan_bad.txt
	grep -E '^SCAN SHIFT FAIL' $(SIM_WORK)/scan_bad.txt

reset-x:
	python3 tests/reset/run_reset.py --work $(SIM_WORK)/reset

# The patch takes the fabric reset off bist_fail in a copy of the RTL, so bist_fail must read X.
reset-x-bad:
	@mkdir -p $(SIM_WORK)
	python3 tests/reset/run_reset.py --work $(SIM_WORK)/reset_bad --patch tests/cases/reset_bist_fail_unreset.patch \
	  > $(SIM_WORK)/reset_bad.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  power-up released +bist_fail +is x' $(SIM_WORK)/reset_bad.txt
	grep -E '^RESET FAIL' $(SIM_WORK)/reset_bad.txt

# The kit's flops and latches with a reset or set held from time 0 while their clocks are stopped or gated, first
# in the kit's tables (Icarus), then in the two-state models at all-zero, all-one and 16 random starts. The bad
# copy of the models acts on reset and set edges only, so at some random starts a flop behind a closed clock gate
# keeps its start value through reset, and a set released under a held reset leaves 1.
reset-hold:
	python3 tests/gates/reset_hold.py --work $(SIM_WORK)/reset_hold --threads $(SIM_THREADS)

reset-hold-bad:
	@mkdir -p $(SIM_WORK)
	python3 tests/gates/reset_hold.py --work $(SIM_WORK)/reset_hold_bad --primitives tests/cases/two_state_edge_reset.v \
	  --threads $(SIM_THREADS) > $(SIM_WORK)/reset_hold_bad.txt 2>&1; test $$? -eq 1
	grep -E '^pass  kit tables in Icarus$$' $(SIM_WORK)/reset_hold_bad.txt
	grep -E '^FAIL  random seed [0-9]+, reset held from time 0: sdfrbpq behind a closed clock gate reads [0-9a-f]{4}, expected 0000$$' \
	  $(SIM_WORK)/reset_hold_bad.txt
	grep -E '^FAIL  random seed [0-9]+, released with the clocks stopped: sdfrbpq behind a closed clock gate reads' \
	  $(SIM_WORK)/reset_hold_bad.txt
	grep -E '^FAIL  .*: sdfbbp with its set released under a held reset reads 0001, expected 0000$$' \
	  $(SIM_WORK)/reset_hold_bad.txt
	! grep -E '^FAIL  .*(clocked after release|reset asserted again)' $(SIM_WORK)/reset_hold_bad.txt
	grep -E '^RESET HOLD FAIL' $(SIM_WORK)/reset_hold_bad.txt

bist-gates:
	python3 tests/gates/bist_gates.py --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/bist_good \
	  --model good --threads $(SIM_THREADS)

# Every two-port buffer model reads port-B bit 0 as 0, so the bist run must raise bist_fail and fail.
bist-gates-faulty:
	python3 tests/gates/bist_gates.py --netlist $(SCAN_NETLIST) --work $(SIM_WORK)/bist_faulty \
	  --model faulty --threads $(SIM_THREADS)

# SINGLE-STREAM FALLBACK
# BIST by register and by pin, a decoder reset in traffic and stream 1 switched on again, all in fallback. The
# faulty model has one read bit of u_obuf_s1_b1 stuck at 0, once on port A and once on port B, and each run must
# find it in that buffer alone.
STREAM_OFF_WORK = $(SIM_WORK)/stream_off

.PHONY: stream-off stream-off-gates stream-off-bad

stream-off:
	python3 tests/stream_off/run_stream_off.py --work $(STREAM_OFF_WORK)/rtl_good --model good --threads $(SIM_THREADS)
	python3 tests/stream_off/run_stream_off.py --work $(STREAM_OFF_WORK)/rtl_faulty --model faulty \
	  --threads $(SIM_THREADS)

stream-off-gates:
	python3 tests/stream_off/run_stream_off.py --netlist $(SCAN_NETLIST) --work $(STREAM_OFF_WORK)/gates_good \
	  --model good --threads $(SIM_THREADS)
	python3 tests/stream_off/run_stream_off.py --netlist $(SCAN_NETLIST) --work $(STREAM_OFF_WORK)/gates_faulty \
	  --model faulty --threads $(SIM_THREADS)

# The first patch takes the BIST term off the port-B clock gate of u_obuf_s1_b0, so both BIST runs must fail that
# buffer. The second takes the decoder reset term off the writer clock gates, so stream 1's writer, gated while the
# stream is off, misses the restart, and stream 1 must deliver nothing when it is switched on again.
stream-off-bad:
	@mkdir -p $(STREAM_OFF_WORK)
	python3 tests/stream_off/run_stream_off.py --work $(STREAM_OFF_WORK)/bad_bist \
	  --patch tests/cases/stream_off_bist_clock.patch --threads $(SIM_THREADS) \
	  > $(STREAM_OFF_WORK)/bad_bist.txt 2>&1; test $$? -eq 1
	grep -E '^ +FAIL  BIST by register: BIST_RESULT is 0x010, expected 0x000' $(STREAM_OFF_WORK)/bad_bist.txt
	grep -E '^ +FAIL  BIST by pin during traffic: BIST_RESULT is 0x010, expected 0x000' $(STREAM_OFF_WORK)/bad_bist.txt
	grep -E '^STREAM OFF FAIL' $(STREAM_OFF_WORK)/bad_bist.txt
	python3 tests/stream_off/run_stream_off.py --work $(STREAM_OFF_WORK)/bad_restart \
	  --patch tests/cases/stream_off_restart_clock.patch --threads $(SIM_THREADS) \
	  > $(STREAM_OFF_WORK)/bad_restart.txt 2>&1; test $$? -eq 1
	grep -E '^ +FAIL  stream 1 on again: stream 1 gave 0 words' $(STREAM_OFF_WORK)/bad_restart.txt
	! grep -E '^ +FAIL  (BIST|after BIST|decoder reset)' $(STREAM_OFF_WORK)/bad_restart.txt
	grep -E '^STREAM OFF FAIL' $(STREAM_OFF_WORK)/bad_restart.txt

# FINAL SLACK BY CONSTRAINTS AND EXTRACTION
# Three sessions on the final database: the routed SDC with the nominal extraction (the reading of the flow's metrics
# file), the routed SDC with sign-off's scaling, and the func SDC with that scaling (the reading of
# flow/final_timing.tcl). The worst slacks go to build/metrics_split/split.txt; a session that fails stops the target.
SPLIT_WORK ?= $(CURDIR)/build/metrics_split

.PHONY: final-metrics-split

final-metrics-split:
	@mkdir -p $(SPLIT_WORK)
	@rm -f $(SPLIT_WORK)/split.txt
	@for view in routed:nominal routed:scaled func:scaled; do \
	  sdc=$${view%%:*}; spef=$${view##*:}; \
	  SPLIT_RESULTS=$(FINAL) SPLIT_SDC=$$sdc SPLIT_SPEF=$$spef PROJECT_DIR=$(CURDIR) \
	    SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
	    openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/final_metrics_split.tcl \
	    > $(SPLIT_WORK)/$$sdc-$$spef.txt 2>&1 || { tail -n 5 $(SPLIT_WORK)/$$sdc-$$spef.txt; exit 1; }; \
	  grep -E '^(SPLIT|worst slack)' $(SPLIT_WORK)/$$sdc-$$spef.txt | tee -a $(SPLIT_WORK)/split.txt; \
	  test $$(grep -cE '^worst slack (max|min) -?[0-9]' $(SPLIT_WORK)/$$sdc-$$spef.txt) -eq 2 || exit 1; \
	done

# SCAN CHAINS ALONG THE CLOCK TREE
# These targets run the chain reorder of the CTS stage (flow/scan_follow_tree.tcl) on a clock-tree database in a
# session with both corners, e.g. make scan-follow-check SCAN_FOLLOW_ODB=/path/to/4_cts.odb
# SCAN_FOLLOW_SDC=/path/to/4_cts.sdc. The database itself is only read. The check writes the reordered database and
# netlist, holds the database to the floorplan and scan targets and shifts every chain in the netlist.
SCAN_FOLLOW_ODB  ?= $(RESULTS)/4_cts.odb
SCAN_FOLLOW_SDC  ?= $(RESULTS)/4_cts.sdc
SCAN_FOLLOW_WORK ?= $(CURDIR)/build/scan_follow
orfs_value        = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
SCAN_FOLLOW_RUN   = SCAN_FOLLOW_ODB=$(SCAN_FOLLOW_ODB) SCAN_FOLLOW_SDC=$(SCAN_FOLLOW_SDC) PROJECT_DIR=$(CURDIR) \
                    SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)" \
                    openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/tests/gates/scan_follow.tcl

.PHONY: scan-follow-check scan-follow-bad

scan-follow-check:
	@mkdir -p $(SCAN_FOLLOW_WORK)
	SCAN_FOLLOW_OUT=$(SCAN_FOLLOW_WORK) $(SCAN_FOLLOW_RUN) > $(SCAN_FOLLOW_WORK)/reorder.txt 2>&1 \
	  || { tail -n 20 $(SCAN_FOLLOW_WORK)/reorder.txt; exit 1; }
	sed -n '/^Scan chains along the clock tree, before/,/Q nets above/p' $(SCAN_FOLLOW_WORK)/reorder.txt
	openroad -no_init -no_splash -threads 4 -exit -python scripts/check_floorplan.py -- \
	  --odb $(SCAN_FOLLOW_WORK)/scan_follow.odb --config flow/config.mk
	python3 tests/gates/scan_shift.py --netlist $(SCAN_FOLLOW_WORK)/scan_follow.v --work $(SCAN_FOLLOW_WORK)/scan \
	  --threads $(SIM_THREADS)

# Each session breaks the chains in one way after the reorder (tests/cases/scan_follow_break.tcl), and the check of
# the result must stop on it with its own message.
scan-follow-bad:
	@mkdir -p $(SCAN_FOLLOW_WORK) && rm -rf $(SCAN_FOLLOW_WORK)/bad
	SCAN_FOLLOW_BREAK=scd SCAN_FOLLOW_OUT=$(SCAN_FOLLOW_WORK)/bad $(SCAN_FOLLOW_RUN) \
	  > $(SCAN_FOLLOW_WORK)/bad_scd.txt 2>&1; test $$? -eq 1
	grep -E 'scan_follow_tree: SCD of .* is unconnected' $(SCAN_FOLLOW_WORK)/bad_scd.txt
	SCAN_FOLLOW_BREAK=reach SCAN_FOLLOW_OUT=$(SCAN_FOLLOW_WORK)/bad $(SCAN_FOLLOW_RUN) \
	  > $(SCAN_FOLLOW_WORK)/bad_reach.txt 2>&1; test $$? -eq 1
	grep -E 'scan_follow_tree: chain 4 does not reach scan_out\[4\]' $(SCAN_FOLLOW_WORK)/bad_reach.txt
	SCAN_FOLLOW_BREAK=set SCAN_FOLLOW_OUT=$(SCAN_FOLLOW_WORK)/bad $(SCAN_FOLLOW_RUN) \
	  > $(SCAN_FOLLOW_WORK)/bad_set.txt 2>&1; test $$? -eq 1
	grep -E 'scan_follow_tree: chain 0 flop set changed \(0 lost, 1 gained\)' $(SCAN_FOLLOW_WORK)/bad_set.txt
	SCAN_FOLLOW_BREAK=stage SCAN_FOLLOW_OUT=$(SCAN_FOLLOW_WORK)/bad $(SCAN_FOLLOW_RUN) \
	  > $(SCAN_FOLLOW_WORK)/bad_stage.txt 2>&1; test $$? -eq 1
	grep -E 'scan_follow_tree: chain [0-7] ends on the synchronizer first stage .*/stage1' $(SCAN_FOLLOW_WORK)/bad_stage.txt
	! test -e $(SCAN_FOLLOW_WORK)/bad/scan_follow.odb

# CLOCK TREE
# The tree script's own check (flow/clock_tree.tcl) on the flow's clock-tree database, and on copies broken in six
# ways, each of which must stop it with its own fault: a port register off its branch, another register on a gate
# copy, a register 600 um from its leaf, a buffer named as the tree builder names its padding, ten buffers in front
# of one port register (late), and a port register on the clock port's own net (early).
CLOCK_TREE_WORK = $(CURDIR)/build/clock_tree
CLOCK_TREE_RUN  = $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_tree_break.tcl

.PHONY: clock-tree-check clock-tree-bad

clock-tree-check:
	@mkdir -p $(CLOCK_TREE_WORK)
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=none RUN_LOG_NAME_STEM=clock_tree_check > $(CLOCK_TREE_WORK)/check.txt 2>&1 \
	  || { tail -n 20 $(CLOCK_TREE_WORK)/check.txt; exit 1; }
	grep -E '^Clock tree' $(CLOCK_TREE_WORK)/check.txt

clock-tree-bad:
	@mkdir -p $(CLOCK_TREE_WORK)
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=branch RUN_LOG_NAME_STEM=clock_tree_branch > $(CLOCK_TREE_WORK)/branch.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*port register .* is not on the branch of clk_' $(CLOCK_TREE_WORK)/branch.txt
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=copy RUN_LOG_NAME_STEM=clock_tree_copy > $(CLOCK_TREE_WORK)/copy.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*copy .*_port clocks .*, which is no port register' $(CLOCK_TREE_WORK)/copy.txt
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=leaf RUN_LOG_NAME_STEM=clock_tree_leaf > $(CLOCK_TREE_WORK)/leaf.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*leaf .* spans [0-9]+ um' $(CLOCK_TREE_WORK)/leaf.txt
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=padding RUN_LOG_NAME_STEM=clock_tree_padding > $(CLOCK_TREE_WORK)/padding.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*latency padding (\S*/)?delaybuf_break' $(CLOCK_TREE_WORK)/padding.txt
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=skew RUN_LOG_NAME_STEM=clock_tree_skew > $(CLOCK_TREE_WORK)/skew.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*clk_[a-z]+ port registers lie [0-9.]+ ns after the mean of all its registers' $(CLOCK_TREE_WORK)/skew.txt
	$(CLOCK_TREE_RUN) CLOCK_TREE_BREAK=early RUN_LOG_NAME_STEM=clock_tree_early > $(CLOCK_TREE_WORK)/early.txt 2>&1; test $$? -ne 0
	grep -E 'clock tree check: .*clk_dec port registers lie [0-9.]+ ns before the mean of all its registers' $(CLOCK_TREE_WORK)/early.txt

# STREAM 1 IN FALLBACK
# The ECO stage's check that no clock buffer serves only gates that stop in fallback (flow/clock_fallback.tcl), on the
# final database, and on the clock-tree stage's database, where the buffers and padding that the ECO stage takes out
# still stand and the check must name them.
CLOCK_FALLBACK_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_fallback_check.tcl

.PHONY: clock-fallback-check clock-fallback-bad

clock-fallback-check:
	@mkdir -p $(CLOCK_TREE_WORK)
	$(CLOCK_FALLBACK_RUN) FLOW_VARIANT=eco CLOCK_FALLBACK_ODB=6_final.odb CLOCK_FALLBACK_SDC=6_final.sdc \
	  RUN_LOG_NAME_STEM=clock_fallback_check > $(CLOCK_TREE_WORK)/fallback.txt 2>&1 \
	  || { tail -n 20 $(CLOCK_TREE_WORK)/fallback.txt; exit 1; }
	grep -E '^Clock fallback check: [0-9]+ clock buffers traced, 0 serve' $(CLOCK_TREE_WORK)/fallback.txt

clock-fallback-bad:
	@mkdir -p $(CLOCK_TREE_WORK)
	$(CLOCK_FALLBACK_RUN) CLOCK_FALLBACK_ODB=4_cts.odb CLOCK_FALLBACK_SDC=4_cts.sdc \
	  RUN_LOG_NAME_STEM=clock_fallback_bad > $(CLOCK_TREE_WORK)/fallback_bad.txt 2>&1; test $$? -ne 0
	grep -E 'clock fallback check: clkbuf_\S+ serves only gates that stop in fallback' $(CLOCK_TREE_WORK)/fallback_bad.txt
	grep -E 'clock fallback check: \S*clock_pad_\S+ serves only gates that stop in fallback' $(CLOCK_TREE_WORK)/fallback_bad.txt

# REVIEW CASES
# Two faults that the clock structure review raised from the specification's text, driven through the ports on the
# RTL: the LMS engine's copy of the slot counter, and the clears of a switch-on without a sample. Each patch builds
# one of them into a copy of the RTL, and the run must report it present.
REVIEW_WORK = $(SIM_WORK)/review

.PHONY: review-cases review-cases-bad

review-cases:
	python3 tests/review/run_review.py --work $(REVIEW_WORK)/good

review-cases-bad:
	@mkdir -p $(REVIEW_WORK)
	python3 tests/review/run_review.py --work $(REVIEW_WORK)/slot --patch tests/cases/review_slot_copy_gated.patch \
	  > $(REVIEW_WORK)/slot.txt 2>&1; test $$? -eq 1
	grep -E '^PRESENT +LMS slot copy behind the engine gate' $(REVIEW_WORK)/slot.txt
	python3 tests/review/run_review.py --work $(REVIEW_WORK)/switch_on --patch tests/cases/review_switch_on_gated.patch \
	  > $(REVIEW_WORK)/switch_on.txt 2>&1; test $$? -eq 1
	grep -E '^PRESENT +switch-on clears missed without a sample' $(REVIEW_WORK)/switch_on.txt

# SYMBOL RESET AT THE END OF BIST
# A decoder reset in the first port-B wait fails the run, and a 1 ns symbol reset then lands at offsets from
# 200 ns before to 40 ns after the rise of bist_done. Each run must be aborted or finish with BIST_RESULT 0x03C.
# The patch makes the symbol reset clear the fail bits, so a pulse in the last two clk_fab cycles before bist_done
# gives a done run without them.
BIST_RESET_WORK = $(SIM_WORK)/bist_reset

.PHONY: bist-reset bist-reset-bad

bist-reset:
	python3 tests/bist_reset/run_bist_reset.py --work $(BIST_RESET_WORK)/good --jobs $(SIM_THREADS)

bist-reset-bad:
	@mkdir -p $(BIST_RESET_WORK)
	python3 tests/bist_reset/run_bist_reset.py --work $(BIST_RESET_WORK)/unmended \
	  --patch tests/cases/bist_reset_unmended.patch --jobs $(SIM_THREADS) > $(BIST_RESET_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  phase [0-9]+, pulse +[0-9.]+ ns before bist_done: done with the fail bits lost .*bist_done 1, bist_fail 0, STATUS\[10:8\] 010, BIST_RESULT 0x000, IRQ_STATUS\[2\] 1$$' \
	  $(BIST_RESET_WORK)/unmended.txt
	grep -E '^BIST RESET FAIL' $(BIST_RESET_WORK)/unmended.txt

# SYMBOL RESET AT THE END OF A BIST RUN THAT FINDS A FAULT
# Port-B read bit 0 of every output buffer is stuck at 0 in a copy of the RTL, so BIST from idle fails with
# BIST_RESULT 0x03C without a decoder reset. The same pulses then land around the rise of bist_done. With the
# unmended patch as well, a pulse 5 to 40 ns before bist_done gives a done run without the fail bits.
BIST_RESET_FAULT_WORK = $(SIM_WORK)/bist_reset_fault

.PHONY: bist-reset-fault bist-reset-fault-bad

bist-reset-fault:
	python3 tests/bist_reset/run_bist_reset.py --route fault --work $(BIST_RESET_FAULT_WORK)/good --jobs $(SIM_THREADS)

bist-reset-fault-bad:
	@mkdir -p $(BIST_RESET_FAULT_WORK)
	python3 tests/bist_reset/run_bist_reset.py --route fault --work $(BIST_RESET_FAULT_WORK)/unmended \
	  --patch tests/cases/bist_reset_unmended.patch --jobs $(SIM_THREADS) > $(BIST_RESET_FAULT_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^pass  phase 0, reference: BIST from idle with the memory fault ended the run' \
	  $(BIST_RESET_FAULT_WORK)/unmended.txt
	grep -E '^FAIL  phase [0-9]+, pulse +[0-9.]+ ns before bist_done: done with the fail bits lost .*bist_done 1, bist_fail 0, STATUS\[10:8\] 010, BIST_RESULT 0x000, IRQ_STATUS\[2\] 1$$' \
	  $(BIST_RESET_FAULT_WORK)/unmended.txt
	grep -E '^BIST RESET FAIL' $(BIST_RESET_FAULT_WORK)/unmended.txt

# BRIDGE ACROSS RESETS
# A bridge read of W_00 with a 1 ns symbol reset, and a bridge write of TRACE_CTRL with a 3 ns fabric reset, each
# swept in 0.5 ns steps over the 180 ns after the address phase, at the ten clk_fab phases of 50 MHz against
# 105 MHz. A read must end with ERROR or OKAY with the coefficient, and TRACE_CTRL must then hold its old or its
# whole new value. The patch clears the held words at a reset again, so a symbol reset in the 40 ns before the
# fabric side takes the answer gives OKAY with read data 0. Its fabric reset trials still pass, because the cleared
# request reads as an access to nothing.
BRIDGE_RESET_WORK = $(SIM_WORK)/bridge_reset

.PHONY: bridge-reset bridge-reset-bad

bridge-reset:
	python3 tests/bridge_reset/run_bridge_reset.py --work $(BRIDGE_RESET_WORK)/good --jobs $(SIM_THREADS)

bridge-reset-bad:
	@mkdir -p $(BRIDGE_RESET_WORK)
	python3 tests/bridge_reset/run_bridge_reset.py --work $(BRIDGE_RESET_WORK)/unmended \
	  --patch tests/cases/bridge_reset_unmended.patch --jobs $(SIM_THREADS) > $(BRIDGE_RESET_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  symbol reset, phase [0-9]+, pulse +[0-9.]+ ns after the address phase: OKAY with 0x00000000, expected 0x12340400$$' \
	  $(BRIDGE_RESET_WORK)/unmended.txt
	grep -E '^BRIDGE RESET FAIL  [0-9]+ of [0-9]+ trials failed' $(BRIDGE_RESET_WORK)/unmended.txt

# IRQ REPORT AFTER A SYMBOL RESET
# pnt_irq alone, with a symbol reset of 1 to 10 ns at 0 to 60 ns after a report leaves, at 20 clk_fab phases and
# once with clk_fab at 32 MHz. The lock copy must read 00 within the bench's bound for ungated clocks after the reset
# and stay there, and a capture done in the first 32 clk_sym cycles after it must set IRQ_STATUS[0] exactly once. The
# patch lets the first report after the reset leave before the reset export ends, so it can merge with a request
# that the reset cut short and leave the lock copy at 11 or take an event twice.
IRQ_RESET_WORK = $(SIM_WORK)/irq_reset

.PHONY: irq-reset irq-reset-bad

irq-reset:
	python3 tests/irq_reset/run_irq_reset.py --work $(IRQ_RESET_WORK)/good --jobs $(SIM_THREADS)

irq-reset-bad:
	@mkdir -p $(IRQ_RESET_WORK)
	python3 tests/irq_reset/run_irq_reset.py --work $(IRQ_RESET_WORK)/unmended \
	  --patch tests/cases/irq_reset_unmended.patch --jobs $(SIM_THREADS) > $(IRQ_RESET_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  fab [0-9.]+ ns offset [0-9.]+ ns, pulse +[0-9.]+ ns at +[0-9.]+ ns, no event, lock 11 at [0-9.]+ ns after the reset' \
	  $(IRQ_RESET_WORK)/unmended.txt
	grep -E '^IRQ RESET FAIL' $(IRQ_RESET_WORK)/unmended.txt

# COMMIT AGAINST A SHORT SYMBOL RESET
# The main bench's commit_reset run, built on its own: a 1 ns symbol reset 140 to 170 ns after a COMMIT at ten
# clk_fab phases, then 3 to 10 COMMIT writes back to back, and STATUS[1:0] must stay 00 once it has read 00. The
# patch gives back the copy during the symbol reset export and the acknowledge of a discarded copy, which fails
# 63 of 610 trials with a second configuration load after the commit has ended. Sign-off's bench check runs the
# same run on the current RTL.
COMMIT_RESET_WORK = $(SIM_WORK)/commit_reset

.PHONY: commit-reset commit-reset-bad

commit-reset:
	python3 tests/commit_reset/run_commit_reset.py --work $(COMMIT_RESET_WORK)/good --threads $(SIM_THREADS)

commit-reset-bad:
	@mkdir -p $(COMMIT_RESET_WORK)
	python3 tests/commit_reset/run_commit_reset.py --work $(COMMIT_RESET_WORK)/unmended \
	  --patch tests/cases/commit_reset_unmended.patch --threads $(SIM_THREADS) > $(COMMIT_RESET_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  commit_reset phase [0-9]+, pulse +[0-9.]+ ns after T, +[0-9]+ COMMIT writes: .*STATUS\[1:0\] read nonzero [0-9]+ times from read [0-9]+ after it first read 00$$' \
	  $(COMMIT_RESET_WORK)/unmended.txt
	grep -E '^COMMIT RESET FAIL  [0-9]+ of [0-9]+ trials failed' $(COMMIT_RESET_WORK)/unmended.txt

# DECODER RESET AROUND THE PORT-B REQUEST
# BIST during traffic on both streams, with a decoder reset of 1 ns or 100 ns from 400 ns before to 1 us after
# the first port-B request, at four clk_dec phases. A reset whose export meets the port-B wait must end the run
# with BIST_RESULT 0x03C and no port-B pass after it, others must leave the run clean, and either way the ports
# deliver words within the restart bound and DROP0/DROP1 stay within the reset's own restart. With the mend
# taken out, a reset near the request leaves a stale pass that holds the readers after bist_done.
PORTB_RESET_WORK = $(SIM_WORK)/portb_reset

.PHONY: portb-reset portb-reset-bad

portb-reset:
	python3 tests/portb_reset/run_portb_reset.py --work $(PORTB_RESET_WORK)/good --jobs $(SIM_THREADS)

portb-reset-bad:
	@mkdir -p $(PORTB_RESET_WORK)
	python3 tests/portb_reset/run_portb_reset.py --work $(PORTB_RESET_WORK)/unmended \
	  --patch tests/cases/portb_reset_unmended.patch --jobs $(SIM_THREADS) > $(PORTB_RESET_WORK)/unmended.txt 2>&1; \
	  test $$? -eq 1
	grep -E '^FAIL  phase [0-9]+, pulse +1\.0 ns at +-?[0-9.]+ ns from the request: port-B pass started after the decoder reset \(1\); port-B pass active after bist_done for [0-9]+ clk_dec cycles; .*DROP0 [0-9]{3} above 18' \
	  $(PORTB_RESET_WORK)/unmended.txt
	grep -E '^PORTB RESET FAIL' $(PORTB_RESET_WORK)/unmended.txt

# SIGN-OFF
# The whole sign-off rebuilds the design, then runs the command in every mode and corner beside the views and the
# project's own checks on the final netlist and database, and draws the drop maps from the command's voltage files.
# Every check runs even after a failure, and the target fails if any of them failed.
# ANTENNA RATIOS ON THE GDS
# The kit's antenna deck passes a gate once a diode joins its net on any metal, and sign-off's antenna check reads the
# routed database, without the gates and wire inside the SRAMs. This check runs a copy of the kit's deck, written at
# run time, that counts a diode or driver only from the metal that joins it, on the final GDS with the SRAMs' own
# layouts. On the whole block it takes over half an hour. The bad case is a gate whose diode joins only through
# Metal5, which the kit's deck passes, and the good case the same gate with its diode on Metal1.
ANTENNA_WORK = $(CURDIR)/build/antenna

# The same fault on the final database, in seconds: for every SRAM input, the metal that its pin reaches on each
# level before a diode or driver joins, over the LEF's gate area of what it reaches. The SRAM's own wire is not
# counted, so a pin fails at half the kit's limit. It reads wiring and pin shapes only, not the GDS.
.PHONY: sram-pin-join

sram-pin-join:
	$(OPENROAD) scripts/sram_pin_join.py --odb $(FINAL)/6_final.odb --limit 100

.PHONY: antenna-gds antenna-gds-bad

antenna-gds:
	python3 scripts/antenna_gds.py --gds $(FINAL)/6_final.gds --top bharani --work $(ANTENNA_WORK)/final

antenna-gds-bad:
	@mkdir -p $(ANTENNA_WORK)
	python3 tests/cases/antenna_gate.py --out $(ANTENNA_WORK)/cases.gds
	python3 scripts/antenna_gds.py --gds $(ANTENNA_WORK)/cases.gds --top antenna_early_diode --work $(ANTENNA_WORK)/early
	python3 scripts/antenna_gds.py --gds $(ANTENNA_WORK)/cases.gds --top antenna_late_diode --work $(ANTENNA_WORK)/late \
	  > $(ANTENNA_WORK)/late.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  Ant.b_Metal4: gate near \(0.94, 0.00\) um, ratio 3[0-9]{2}\.' $(ANTENNA_WORK)/late.txt
	grep -E '^ANTENNA GDS FAIL  4 gates over the limit, 0 rules missing' $(ANTENNA_WORK)/late.txt

.PHONY: signoff signoff-command own-checks check-floorplan-final ir-map ir-map-bad

OWN_CHECKS = eco-extraction-check check-floorplan-final clock-tree-check clock-tree-bad clock-fallback-check clock-fallback-bad scan-follow-bad scan-shift reset-x power bist-gates \
             bist-gates-faulty stream-off-gates views-check views-ports chip-timing chip-timing-bad scan-enable-timing sram-pin-join

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_ARGS ?=

signoff: final
	@status=0; \
	$(MAKE) --no-print-directory -k -j 3 signoff-command own-checks antenna-gds || status=1; \
	$(MAKE) --no-print-directory ir-map || status=1; \
	exit $$status

signoff-command:
	signoff run signoff/bharani.toml --out build/signoff/bharani $(SIGNOFF_ARGS)

# The views come first, since views-check and views-ports read them; the checks then run one after another.
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	exit $$status

check-floorplan-final:
	$(OPENROAD) scripts/check_floorplan.py -- --odb $(FINAL)/6_final.odb --config flow/config.mk

ir-map:
	python3 scripts/ir_map.py --ir build/signoff/bharani/ir --out doc/images

# The map must stop on a voltage file with an unreadable line rather than draw what it could read.
ir-map-bad:
	@mkdir -p build/ir_bad
	python3 scripts/ir_map.py --ir tests/cases/ir_bad --out build/ir_bad > build/ir_bad/out.txt 2>&1; test $$? -eq 1
	grep -E '^FAIL  .*VDD.voltage.csv:3 cannot be read' build/ir_bad/out.txt
