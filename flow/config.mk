export DESIGN_NAME     = bharani
export DESIGN_NICKNAME = bharani
export PLATFORM        = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLAN_DIR    ?= $(WORK_HOME)/plan

export NUM_CORES = 6
export OR_SEED   = 7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell grep -v -e '^\s*//' -e '^\s*$$' $(PROJECT_DIR)/rtl/files.f))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC       = $(SDC_FILE)

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# CORNERS
# Both corners carry the SRAM views, and synthesis maps against the slow one.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Estimates use wire values fitted to the kit's extraction, per corner.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/set_rc.tcl

# SYNTHESIS
export SYNTH_SCRIPT          = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL    = 1
export SYNTH_ARGS            = -noabc
# ABC's area script still buffers and sizes for delay.
export ABC_AREA              = 1
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 9524
export CLOCK_GATE_MIN_FLOPS  = 4

# FLOORPLAN
-include $(PLAN_DIR)/plan.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(PLAN_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_replace.tcl
# The outline is sized without ABC's buffers, so they go before the first placement.
export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/supply_pins.tcl

# PLACEMENT
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export DONT_BUFFER_PORTS   = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supply.tcl
export SCAN_CHAINS_SYM     = 6

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# Without a list the tree is built of sg13g2_buf_16 alone, which took 30% of the power at full load after r10.
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder's latency balancing puts padding above gates that stop in fallback and idle, so it is off, and
# only the port branches are balanced, by flow/clock_tree.tcl. CTS_ARGS replaces the settings above, so they are
# repeated here.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
# The estimates still saw the trace SRAMs' address hold 0.06 ns better than sign-off after calibration (r17).
export HOLD_SLACK_MARGIN      = 0.1
# Repair aims 20% inside the slew and capacitance limits, since routed wires came out longer than the estimates: in
# r14, fanout buffers of drive 1 sized on the estimates drove 200 to 350 fF after routing, and the BIST buses broke
# the limits.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export USE_FILL   = 1
# Fill only, because the decap cells break Metal1 spacing (M1.b) next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
