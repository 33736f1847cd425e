# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold misses that only routed parasitics show are repaired on a copy of the routed
# database (5_route_pre_eco.odb of this variant). Cells that were there before stay where they are, and the design is
# routed again in detail from its global routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_DIR)/flow/scan_free.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir

# EXTRACTION
# The platform's rules are the kit's nominal set. The slow corner takes its capacitance scaled by 1.12 and the fast
# corner by 0.88, the spread of the kit's max and min rule sets, as the hand-off views do.
proc extract_corners {label} {
  global spef_dir
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef_dir/${label}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $spef_dir/${label}_fast.spef
  # Every net gets placement estimates first, so that a net which the repair changes is estimated again from its
  # pins rather than from wire-load models (EST-0027); the extracted values then replace them on the others.
  estimate_parasitics -placement
  read_spef -corner slow $spef_dir/${label}_slow.spef
  read_spef -corner fast $spef_dir/${label}_fast.spef
}

proc report_eco {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 2 -digits 3
}

extract_corners before
report_eco before

# CELLS BEFORE THE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Clock-pin slew first, then slew and capacitance, then setup, then hold, each on the extracted wires of the nets
# that it has not touched.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
remove_fillers
# Far register clock pins first, so that the repair below times the new clock buffers; a second pass takes the pins
# that the first one left over.
source $::env(PROJECT_DIR)/flow/clock_slew.tcl
::bharani_buffer_far_clock_pins 0.17 60
::bharani_buffer_far_clock_pins 0.17 60
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# As in the flow's global-route step, incremental global routing brackets only the legalisation: opened before the
# repair, it had the repair estimate changed nets from routes that no longer reached their pins (GRT-0703). Its layer
# adjustments are those of flow/pre_grt.tcl: without them, changed nets got routes over the Metal5 supply straps that
# detailed routing could not keep off them (9 shorts on one net, r16).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Cells that were there before are locked, so that legalisation moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES ROUTED AGAIN
# Every signal net loses its wiring and is routed again from its guides, which global routing renews for the nets
# whose cells are new, resized or moved. Routing only the touched nets left the others' wires, which the router
# read back without their off-grid pin wires (DRT-1010 on the routed database of r13) and, once those nets were
# routed again too, with 812,756 violations that did not fall from one iteration to the next (r14).
set touched 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {!([dict exists $before $name] && [dict get $before $name] eq $now)} {
    incr moved
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "ECO cells new, resized or moved: $moved; nets routed again: $touched"
global_route -end_incremental

# ROUTING
# With the flow's own arguments and antenna rounds, as in its detailed-route step.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners after
report_eco after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
