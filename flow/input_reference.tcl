# INPUT DELAYS AS SIGN-OFF TIMES THEM
# The SDC's input delays count from the register whose clock arrives nearest the mean of its clock (at_mean_arrival of
# the sign-off SDC helper). A session that holds several corners chooses one register for all of them; sign-off holds
# one corner a session and chooses a register for that corner alone. The ECO session's choice for clk_dec, stream 0's
# reader data[23], lay 0.084 ns after the fast corner's mean in r34, while sign-off's choice there lies at the mean:
# the ECO stage then read the dec0_ready path into stream 0's reader valid at +0.022 ns of hold and one corner alone
# read it at -0.082 ns (r32 missed the same paths by up to 0.116 ns at sign-off).
#
# ::eco_input_reference moves the SDC's input delays by the difference, per clock and per side: the minimum delays
# earlier by the largest amount that the session's register lies after a corner's own choice, the maximum delays
# earlier by the smallest, each loaded corner measured. Hold and setup repair then see each input at least as early and
# as late as sign-off does at every corner, and no later or earlier than they must at the corner that binds. It reads
# the reference registers that the SDC chose from ::clock_arrival::chosen, taken right after the SDC was read
# (::eco_reference_pins), before the port balance; a reference register that the balance pads moves with it. In r36
# the maximum delays moved only when the session's register lay before a corner's choice. In the first trial of r37
# the balance gave the clk_dec reference, stream 0's reader valid, two padding buffers, and it lay 0.440 ns after both
# corners' own choices: the minimum delays moved by that much, the maximum delays stayed 0.440 ns later than
# sign-off's, and hold repair, held back by that setup, left dec0_ready into valid at -0.107 ns against its margin.

# {clock pin}: the SDC's reference registers, one for each clock; an error if a clock has none or several.
proc ::eco_reference_pins {clocks} {
  set found {}
  foreach clock $clocks {
    set keys [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $keys] != 1} {
      error "input reference: [llength $keys] reference registers of $clock in the SDC, one expected"
    }
    dict set found $clock $::clock_arrival::chosen([lindex $keys 0])
  }
  return $found
}

# {largest smallest} in ns for one clock: how far the session's register lies after the register that one corner
# alone would choose, the largest and the smallest over the loaded corners (negative where it lies before).
proc ::eco_reference_shift {clock pin} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "input reference: $clock has no propagated arrival"
  }
  set own [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set largest -inf
  set smallest inf
  # Each register's upright arrivals are read once, for all corners.
  set arrivals {}
  dict for {other corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$other vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      lappend arrivals $other [dict get $rising $name]
    }
  }
  dict for {corner mean} $means {
    # The register that this corner alone chooses: nearest its mean, upright clocks only, as at_mean_arrival ranks.
    set best ""
    foreach {other times} $arrivals {
      if {![dict exists $times $corner]} continue
      set time [dict get $times $corner]
      set off [expr {abs($time - $mean)}]
      if {$best eq "" || $off < [lindex $best 0]} {
        set best [list $off $time [sta::get_full_name $other]]
      }
    }
    if {$best eq ""} {
      error "input reference: no upright register of $clock at corner $corner"
    }
    set diff [expr {[sta::time_sta_ui [dict get $own $corner]] - [sta::time_sta_ui [lindex $best 1]]}]
    puts [format "Input reference: %s at %s, %s at %.3f ns, this corner's own choice %s at %.3f ns" $name $corner \
      [sta::get_full_name $pin] [sta::time_sta_ui [dict get $own $corner]] [lindex $best 2] \
      [sta::time_sta_ui [lindex $best 1]]]
    set largest [expr {max($largest, $diff)}]
    set smallest [expr {min($smallest, $diff)}]
  }
  return [list $largest $smallest]
}

# Moves the input delays of each {clock ports min max} entry; keeps the shifts of each clock in
# ::eco_reference_shifts and returns the largest in ns.
proc ::eco_input_reference {references entries} {
  set largest 0.0
  set ::eco_reference_shifts {}
  foreach {clock ports min max} $entries {
    set pin [dict get $references $clock]
    lassign [::eco_reference_shift $clock $pin] most least
    dict set ::eco_reference_shifts $clock [list $most $least]
    set ports [get_ports $ports]
    if {[llength $ports] == 0} {
      error "input reference: no ports for $clock"
    }
    set new_min [expr {$min - $most}]
    set new_max [expr {$max - $least}]
    set_input_delay -clock $clock -reference_pin $pin -min $new_min $ports
    set_input_delay -clock $clock -reference_pin $pin -max $new_max $ports
    puts [format "Input reference: %d %s inputs at -min %.3f -max %.3f ns (SDC: %.3f, %.3f)" [llength $ports] $clock \
      $new_min $new_max $min $max]
    set largest [expr {max($largest, abs($most), abs($least))}]
  }
  return $largest
}
