# ECO ON THE ROUTED DATABASE
# Slew, capacitance and hold misses that only routed parasitics show are repaired on a copy of the routed database
# (5_route_pre_eco.odb of this variant), and only the nets whose cells changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_DIR)/flow/scan_free.tcl
set_propagated_clock [all_clocks]

proc extract_and_report {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

extract_and_report "before"

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wiring and is routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
# The port nets are routed again too: on the routed database of r13 the router stopped at their pin wires
# (DRT-1010, a non-orthogonal wire) once the ECO had run.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "ECO nets routed again: $touched"
global_route -end_incremental

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_and_report "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
