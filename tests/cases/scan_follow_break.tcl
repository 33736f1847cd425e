# DAMAGE AFTER THE REORDER
# The chains are broken after the reorder and before the check of its result, since the reorder itself would mend or
# never make these faults. SCAN_FOLLOW_BREAK picks one: scd, reach, set or stage.
rename ::scan_follow_prune ::scan_follow_prune_intact

proc ::scan_follow_prune {names} {
  set removed [::scan_follow_prune_intact $names]
  set block [ord::get_db_block]
  set chains [::scan_follow_trace]
  switch $::env(SCAN_FOLLOW_BREAK) {
    scd {
      # SCD of the middle flop of chain 2 left open
      set flops [dict get $chains 2 flops]
      set victim [lindex $flops [expr {[llength $flops] / 2}]]
      [$victim findITerm SCD] disconnect
      puts "scan_follow_break: SCD of [$victim getName] disconnected"
    }
    reach {
      # chain 4 cut off from scan_out[4]
      set tail [dict get $chains 4 tail]
      $tail disconnect
      puts "scan_follow_break: chain 4 cut before scan_out\[4\]"
    }
    set {
      # last flop of chain 1 moved to the end of chain 0
      set moved [lindex [dict get $chains 1 flops] end]
      set before [lindex [dict get $chains 1 flops] end-1]
      set end [lindex [dict get $chains 0 flops] end]
      set tail_one [dict get $chains 1 tail]
      set tail_zero [dict get $chains 0 tail]
      $tail_one disconnect
      $tail_one connect [[$before findITerm Q] getNet]
      [$moved findITerm SCD] disconnect
      [$moved findITerm SCD] connect [[$end findITerm Q] getNet]
      $tail_zero disconnect
      $tail_zero connect [[$moved findITerm Q] getNet]
      puts "scan_follow_break: [$moved getName] moved from the end of chain 1 to the end of chain 0"
    }
    stage {
      # a synchronizer first stage moved to the end of its chain
      set done 0
      dict for {index chain} $chains {
        set flops [dict get $chain flops]
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
          set stage [lindex $flops $position]
          if {![regexp $::scan_follow_first_stage [$stage getName]]} {
            continue
          }
          set next [lindex $flops [expr {$position + 1}]]
          set end [lindex $flops end]
          set tail [dict get $chain tail]
          set stage_in [[$stage findITerm SCD] getNet]
          [$next findITerm SCD] disconnect
          [$next findITerm SCD] connect $stage_in
          [$stage findITerm SCD] disconnect
          [$stage findITerm SCD] connect [[$end findITerm Q] getNet]
          $tail disconnect
          $tail connect [[$stage findITerm Q] getNet]
          puts "scan_follow_break: [$stage getName] moved to the end of chain $index"
          set done 1
          break
        }
        if {$done} {
          break
        }
      }
      if {!$done} {
        error "scan_follow_break: no chain holds a synchronizer first stage before its end"
      }
    }
    default {
      error "scan_follow_break: SCAN_FOLLOW_BREAK is $::env(SCAN_FOLLOW_BREAK), not scd, reach, set or stage"
    }
  }
  return $removed
}
