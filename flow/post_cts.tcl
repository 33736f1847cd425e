# CLOCK TREE STRUCTURE
::clock_tree_finish

# PORT BUDGETS ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which exists only now, so the constraints are read
# again before timing repair. SDC_FILE is unset in this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_DIR)/flow/scan_free.tcl

# SCAN CHAINS ALONG THE TREE
# Chains were stitched by location before the tree. Reordered now, a hop stays on one leaf or behind one gate where it
# can, since hops between distant branches need hold repair of up to 1 ns. Hops that moved lose their repair buffers,
# so design repair runs again before timing repair.
source $::env(PROJECT_DIR)/flow/scan_follow_tree.tcl
::scan_follow_tree [::clock_chain_end_choice [::scan_follow_trace]]
estimate_parasitics -placement
repair_design

# REPAIR
repair_timing_helper

# REBUFFER CHAINS
# Setup repair can string buffers of drive 1 on one net and then give up on the path: in r17 a chain of twelve
# rebuffer cells cost 1.3 ns on an LMS gradient path. Chains of three or more are taken out and the path repaired
# again. They are unlinked by hand, since remove_buffers removed every buffer of the design when given these
# hierarchical names.
proc ::bharani_rebuffer_chains {} {
  set chains {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set chain {}
    set current $inst
    while {![dict exists $seen [$current getName]] && [string match rebuffer* [lindex [split [$current getName] /] end]]} {
      lappend chain $current
      set sinks {}
      foreach term [[[$current findITerm X] getNet] getITerms] {
        if {[$term isInputSignal]} {
          lappend sinks $term
        }
      }
      if {[llength $sinks] != 1} {
        break
      }
      set current [[lindex $sinks 0] getInst]
    }
    if {[llength $chain] >= 3} {
      foreach member $chain {
        dict set seen [$member getName] 1
      }
      lappend chains $chain
    }
  }
  return $chains
}

proc ::bharani_unlink_chain {chain} {
  set input [[[lindex $chain 0] findITerm A] getNet]
  set output [[[lindex $chain end] findITerm X] getNet]
  if {[llength [$output getBTerms]] > 0} {
    return 0
  }
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  foreach inst $chain {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $chain]
}

set removed 0
foreach chain [::bharani_rebuffer_chains] {
  incr removed [::bharani_unlink_chain $chain]
}
puts "Rebuffer cells removed from chains of three or more: $removed"
if {$removed > 0} {
  estimate_parasitics -placement
  repair_timing_helper
  puts "Rebuffer chains of three or more after the second repair: [llength [::bharani_rebuffer_chains]]"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK TREE CHECK
# The port branches are left early by ::clock_reserve buffers for the ECO stage, which the check allows for here.
::clock_tree_check {clk_sym 0.5 clk_dec 0.5 clk_fab 0.6} placement \
  [lmap step $::clock_pad_step { expr {($::clock_reserve + 1) * $step} }]
