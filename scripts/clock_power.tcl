# DESIGN, ACTIVITY AND DESIGN POWER
# The project's own estimate reads the design and the dump and reports the power groups, so that every figure
# below rests on its reading (typical corner, placement parasitics).
source [file join [file dirname [info script]] power_estimate.tcl]

set table [open $::env(CLOCK_POWER_OUT) w]
puts $table "GROUP clock [lrange [sta::design_power $scene] 12 15]"

# CLOCK NETWORK
# Every pin that a clock reaches is listed with the cell that drives its net. A cell is walked through when one of
# its outputs carries a clock, and it belongs to the clock group when all of them do.
proc clock_outputs {instance} {
  set pins {}
  set others 0
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    } else {
      incr others
    }
  }
  if {$pins eq ""} {
    return [list [expr {$others ? "sink" : "none"}] {}]
  }
  return [list [expr {$others ? "mixed" : "clock"}] $pins]
}

# The net of a clock port is reached through its terminal, since get_nets finds none for a top-level pin.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      set net [[$source term] net]
      set driver -
    } else {
      set net [$source net]
      set driver [get_full_name [$source instance]]
    }
    if {$net ni {"" NULL}} {
      lappend queue [list $net [get_name $clock] $driver]
    }
  }
}

array set kind_of_cell {}
array set object_of {}
array set pins_reached {}
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] net clock driver
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      puts $table "PORT $clock $driver [get_name $port]"
    }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $load]
    set name [get_full_name $instance]
    set pin [get_property $load lib_pin_name]
    lappend pins_reached($name) $pin
    if {[info exists kind_of_cell($name)]} {
      puts $table "LOAD $clock $driver $name $pin [get_property $instance ref_name] $kind_of_cell($name)"
      continue
    }
    lassign [clock_outputs $instance] kind outputs
    set kind_of_cell($name) $kind
    set object_of($name) $instance
    puts $table "LOAD $clock $driver $name $pin [get_property $instance ref_name] $kind"
    foreach output $outputs {
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ni {"" NULL}} {
        lappend queue [list $output_net $clock $name]
      }
    }
  }
}

# CLOCK CELLS
foreach name [array names kind_of_cell] {
  if {$kind_of_cell($name) eq "clock"} {
    puts $table "CELL $name [sta::instance_power $object_of($name) $scene]"
  }
}

# CLOCK GATE ENABLES
foreach name [array names kind_of_cell] {
  set instance $object_of($name)
  if {$kind_of_cell($name) ne "clock" || ![string match sg13g2_slgcp_* [get_property $instance ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni $pins_reached($name)} {
      lassign [get_property $pin activity] density duty
      puts $table "ENABLE $name $pin_name $density $duty"
    }
  }
}

# CELLS WITHOUT OUTPUTS
# OpenSTA counts a cell in the clock group when none of its outputs is outside the clock network, which holds for
# fill, tap and antenna cells too.
foreach lib_cell [get_lib_cells */*] {
  set output_pins [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]
  if {[get_property $lib_cell is_memory] || $output_pins ne ""} {
    continue
  }
  set count 0
  set sums {0.0 0.0 0.0 0.0}
  foreach instance [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    incr count
    set sums [lmap sum $sums value [sta::instance_power $instance $scene] {expr {$sum + $value}}]
  }
  if {$count} {
    puts $table "NOOUTPUT [get_name $lib_cell] $count $sums"
  }
}

# CLOCK PINS OF THE LOADS
# Every other pin of a load is held still at its own duty, so that the conditions of the clock pin's internal
# power keep their weights. The instance's internal power is then that of its clock pins alone. This changes the
# activities, so it comes last. The duties are all read before the first change, because every change makes the
# next reading propagate the activities of the whole design again.
set still {}
foreach name [array names kind_of_cell] {
  if {$kind_of_cell($name) in {clock none}} {
    continue
  }
  foreach pin [get_pins -of_objects $object_of($name)] {
    if {[get_property $pin direction] in {power ground} || [get_property $pin lib_pin_name] in $pins_reached($name)} {
      continue
    }
    lappend still [list $pin [lindex [get_property $pin activity] 1]]
  }
}
foreach item $still {
  lassign $item pin duty
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach name [array names kind_of_cell] {
  if {$kind_of_cell($name) in {clock none}} {
    continue
  }
  set instance $object_of($name)
  set power [sta::instance_power $instance $scene]
  puts $table "SINK $name [get_property $instance ref_name] [join $pins_reached($name) ,] $power"
}
close $table
puts "CLOCK NETWORK written"
