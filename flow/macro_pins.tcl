# SRAM PIN LIMITS
# Sourced by eco.tcl after repair_design. The SRAMs' Liberty limits their input slew (0.5952 ns at the slow corner)
# and the load on their outputs (64 fF). In r18 repair_design left two pins over each: A_ADDR[4] of u_obuf_s0_b0
# and u_obuf_s0_b1, reached at 1.351 ns through a 350 um branch of a sg13g2_buf_1 that also drives the writer's
# logic, and B_DOUT[4] and B_DOUT[12], whose only register lies 220 um away (69.0 and 66.1 fF). Each pin that is
# still over its limit gets a buffer of its own beside it:
# - an input over its slew limit: the buffer drives it, the other SRAM inputs of that net within 200 um and the
#   antenna diodes within 60 um of them (legalisation moved those off the pins), and stands at their centre;
# - an output over its capacitance limit: the buffer stands beside the pin and drives the whole net. Its input is a
#   gate that only the SRAM drives, so it gets an antenna diode of its own, as the flow gives every such gate before
#   global routing.
# The stage's extraction is not sign-off's: B_DOUT[12] of u_obuf_s1_b1 read under 64 fF here and 64.57 fF at
# sign-off (r22). Every SRAM of the kit's three kinds limits its inputs to 0.5952 ns of slew at the slow corner and
# its outputs to 64 fF, so the stage holds them to 93% of that, 0.554 ns and 59.5 fF. A capacitance that the timer's
# net report does not give stops the stage.

proc ::bharani_net_capacitance {net} {
  with_output_to_variable report [list report_net -corner slow -digits 5 [get_full_name $net]]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
    error "macro pins: no total capacitance for [get_full_name $net]"
  }
  return $high
}

proc ::bharani_macro_pin_violators {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "macro pins: SRAM [$inst getName] not found by the timer"
    }
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin slew_max] > 0.554} {
        lappend pins $pin
      } elseif {$direction eq "output" && [::bharani_net_capacitance $net] > 0.0595} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc ::bharani_pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# prefix names the new buffers, their nets and diodes. Each call in a session needs a prefix of its own, since the
# database takes no second cell of a name that exists.
proc ::bharani_repair_macro_pins {{prefix eco_sram}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set done [dict create]
  foreach pin [::bharani_macro_pin_violators] {
    set name [get_full_name $pin]
    if {[dict exists $done $name]} {
      continue
    }
    set net   [get_nets -of_objects $pin]
    set sinks [get_pins -of_objects $net -filter "direction==input"]
    if {[get_property $pin direction] eq "input"} {
      # The violating pin, the other SRAM inputs of its net within 200 um, and the diodes beside them.
      lassign [::bharani_pin_centre $pin] x0 y0
      set group {}
      foreach sink $sinks {
        if {![[[[sta::sta_to_db_pin $sink] getInst] getMaster] isBlock]} {
          continue
        }
        lassign [::bharani_pin_centre $sink] x y
        if {abs($x - $x0) + abs($y - $y0) <= 200} {
          lappend group $sink
        }
      }
      set loads {}
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        lassign [::bharani_pin_centre $sink] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads $sink
        dict set done [get_full_name $sink] 1
        foreach other $sinks {
          if {[[[[sta::sta_to_db_pin $other] getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            continue
          }
          lassign [::bharani_pin_centre $other] dx dy
          if {abs($dx - $x) + abs($dy - $y) <= 60 && [lsearch -exact $loads $other] < 0} {
            lappend loads $other
          }
        }
      }
      set location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
      puts "ECO SRAM input [join [lmap load $loads {get_full_name $load}] { }]: buffer ${prefix}_buf_$count at $location"
    } else {
      # Every load of the net moves behind the buffer beside the pin.
      lassign [::bharani_pin_centre $pin] x y
      dict set done $name 1
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sinks -location [list $x $y] \
        -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
      set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_$count]
      $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [[sta::sta_to_db_pin $pin] getNet]
      puts "ECO SRAM output $name: buffer ${prefix}_buf_$count with diode ${prefix}_diode_$count at $x $y"
    }
    incr count
  }
  puts "ECO SRAM pins over their limits after repair_design: [dict size $done]; buffers inserted: $count"
  return $count
}
