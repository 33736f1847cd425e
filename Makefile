FLOW_WORK ?= $(CURDIR)/build/flow
RESULTS    = $(FLOW_WORK)/results/ihp-sg13g2/bharani/base
REPORTS    = $(FLOW_WORK)/reports/ihp-sg13g2/bharani/base
PLAN_DIR   = $(FLOW_WORK)/plan
ORFS       = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
             PLAN_DIR=$(PLAN_DIR) NUM_CORES=8 $(ORFS_ARGS)
OPENROAD   = openroad -no_init -no_splash -threads 8 -exit -python

.PHONY: synth plan floorplan place cts route final function model-test cases ci ci-flow pictures check-floorplan check-floorplan-bad early report-place clean-flow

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

final: route
	$(ORFS) finish

# FUNCTION
# Sign-off's function checks need only the sources. A run empties its own folder, so each gets one.
function:
	signoff run signoff/bharani.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# CONTINUOUS INTEGRATION
ci: model-test function ci-flow check-floorplan-bad power-bad early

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
