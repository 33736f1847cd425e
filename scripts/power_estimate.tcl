# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# DESIGN
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_STAGE) ne "synth"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}
report_activity_annotation

# DESIGN POWER
# design_power gives internal, switching, leakage and total for the design and then for the sequential,
# combinational, clock, macro and pad groups.
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power $scene]
foreach group $groups {
  set first [expr {4 * [lsearch $groups $group]}]
  set group_power($group) [lrange $figures $first [expr {$first + 3}]]
  puts [format "POWER %-14s %s" $group $group_power($group)]
}
set standard_cells {}
foreach total $group_power(total) macro $group_power(macro) {
  lappend standard_cells [expr {$total - $macro}]
}
puts [format "POWER %-14s %s" standard_cells $standard_cells]
report_power

# CLOCK SOURCES
# A clock pin is gated when the net on it is driven, through buffers and inverters only, by a clock gate, and
# always on when that path ends at a port.
proc clock_source {pin} {
  global source_of_net
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return none
  }
  set net_name [get_full_name $net]
  if {[info exists source_of_net($net_name)]} {
    return $source_of_net($net_name)
  }
  set source undriven
  foreach port [get_ports -quiet -of_objects $net] {
    set source "port [get_name $port]"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [get_cells -of_objects $driver]
    set cell [get_property $instance ref_name]
    if {[string match sg13g2_slgcp_* $cell]} {
      set source "gate [get_full_name $instance]"
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $cell]} {
      set source [clock_source [get_pins -of_objects $instance -filter "direction == input"]]
    } else {
      set source $cell
    }
  }
  set source_of_net($net_name) $source
  return $source
}

# POWER BY UNIT
# The database is flat, so a unit is the first three levels of an instance name, which reach the LMS engines,
# error rotators and map columns. Cells are split into flops, clock cells (gates and clock buffers), other
# logic and SRAMs.
proc unit_of {name} {
  set levels [lrange [split $name /] 0 end-1]
  if {$levels eq ""} {
    return "(top)"
  }
  return [join [lrange $levels 0 2] /]
}

proc kind_of {instance} {
  set cell [get_property $instance ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match sg13g2_slgcp_* $cell] || [regexp {(^|/)(clkbuf|delaybuf|clkload)_[^/]*$} [get_full_name $instance]]} {
    return clock
  }
  if {[regexp {^sg13g2_s?df|^sg13g2_dl} $cell]} {
    return flop
  }
  return logic
}

set kinds {flop clock logic macro}
array set unit_power {}
array set unit_cells {}
# Clock tree cells at the top level are summed per clock port on the always-on side, and per unit of the clock
# gate that drives them below the gates. Their names do not tell the two sides apart.
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  set unit [unit_of $name]
  set kind [kind_of $instance]
  if {$kind eq "clock" && $unit eq "(top)"} {
    # A clock gate of the top module (the ECO stage's renamed copy of a unit's gate) is followed from its clock pin.
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [lmap pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        set pin
      }]
    }
    set source [clock_source $inputs]
    if {[string match "port *" $source]} {
      set unit "(clock tree [lindex $source 1] always on)"
    } elseif {[string match "gate *" $source]} {
      set unit "(clock tree below [unit_of [lindex $source 1]])"
    } else {
      set unit "(clock tree from $source)"
    }
  }
  set power [sta::instance_power $instance $scene]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    foreach column $kinds {
      set unit_power($unit,$column) 0.0
    }
    set unit_power($unit,leakage) 0.0
  }
  incr unit_cells($unit)
  set unit_power($unit,$kind) [expr {$unit_power($unit,$kind) + [lindex $power 3]}]
  set unit_power($unit,leakage) [expr {$unit_power($unit,leakage) + [lindex $power 2]}]
}
puts [format "UNIT %-52s %6s %11s %11s %11s %11s %11s" unit cells flop_W clock_W logic_W sram_W leakage_W]
foreach unit [lsort [array names unit_cells]] {
  set line [format "UNIT %-52s %6d" $unit $unit_cells($unit)]
  foreach column [concat $kinds leakage] {
    append line [format " %11.4e" $unit_power($unit,$column)]
  }
  puts $line
}

# SRAM LEAKAGE
set sram_leakage 0.0
foreach instance [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set sram_leakage [expr {$sram_leakage + [lindex [sta::instance_power $instance $scene] 2]}]
}
puts [format "SRAM leakage %.4e" $sram_leakage]

# FLOPS BEHIND CLOCK GATES
set flops 0
set gated 0
array set ungated_by_unit {}
foreach flop [get_cells -quiet -filter "ref_name !~ RM_IHPSG13_*" [all_registers -edge_triggered -cells]] {
  incr flops
  if {[string match "gate *" [clock_source [get_pins -of_objects $flop -filter "name == CLK"]]]} {
    incr gated
  } else {
    set unit [unit_of [get_full_name $flop]]
    if {![info exists ungated_by_unit($unit)]} {
      set ungated_by_unit($unit) 0
    }
    incr ungated_by_unit($unit)
  }
}
puts "FLOPS $flops gated $gated"
foreach unit [lsort [array names ungated_by_unit]] {
  puts [format "UNGATED %-52s %6d" $unit $ungated_by_unit($unit)]
}
