# CLOCK-PIN SLEW
# Sourced by eco.tcl. Sign-off holds registers' clock pins to 150 ps at the typical corner (140 ps is the target), and a few leaf nets of
# the tree reach registers that placement pulled far from the rest of their cluster: 481 ps at typical on 22 pins in
# r14. The ECO loads the slow and fast corners only, where the same edges are slower, so the caller gives the
# threshold at the slow corner, and a register clock pin above it gets a buffer among the far sinks of its net. Sinks
# within 60 um of each other share one, at most eight to a buffer (the kit's fanout limit).

# PORT REGISTERS
# Registers that take data from an input port or give it to an output port. Their clock arrival is held to the port
# skew budget, and a buffer of their own moves it by about 0.2 ns.
proc ::bharani_port_registers {} {
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cells] == 1} {
      dict set registers [get_full_name $cells] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells] == 1} {
      dict set registers [get_full_name $cells] 1
    }
  }
  return $registers
}

proc ::bharani_buffer_far_clock_pins {limit_ns port_limit_ns radius_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$radius_um * $dbu}]
  if {![info exists ::bharani_port_register_set]} {
    set ::bharani_port_register_set [::bharani_port_registers]
    puts "ECO port registers: [dict size $::bharani_port_register_set]"
  }

  # Far sinks by net, each cluster {x_sum y_sum pins}.
  set clusters [dict create]
  set over 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set limit [expr {[dict exists $::bharani_port_register_set $cell] ? $port_limit_ns : $limit_ns}]
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    incr over
    set net [get_full_name [get_nets -of_objects $pin]]
    puts [format "ECO clock pin %s on %s: %.3f ns at the slow corner (limit %.2f)" [get_full_name $pin] $net \
      [get_property $pin slew_max] $limit]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set list [expr {[dict exists $clusters $net] ? [dict get $clusters $net] : {}}]
    set placed 0
    for {set i 0} {$i < [llength $list]} {incr i} {
      lassign [lindex $list $i] sx sy pins
      set n [llength $pins]
      if {$n < 8 && abs($sx / $n - $x) + abs($sy / $n - $y) < $radius} {
        lset list $i [list [expr {$sx + $x}] [expr {$sy + $y}] [concat $pins [list [get_full_name $pin]]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend list [list $x $y [list [get_full_name $pin]]]
    }
    dict set clusters $net $list
  }

  # A net that keeps a port register under its limit is left alone. Once its pins change, the net is routed again,
  # and its new wire has been slower. The three far registers of clknet_2_0_0_clk_sym_regs, all of them port
  # registers, read 147 to 149 ps at typical in r18. They read 173 ps in r25, after the stage took three near
  # registers off the net with two buf_8, and 186 ps in r26, where two buf_2 took off more capacitance than they
  # added. A buffer of its own moves a port register's clock against the port skew budget (r22, r24).
  set count 0
  dict for {net list} $clusters {
    set taken {}
    foreach cluster $list { lappend taken {*}[lindex $cluster 2] }
    set keep 0
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::bharani_port_register_set $cell] && [get_full_name $pin] ni $taken} {
        puts "ECO clock net $net left alone: it keeps the port register $cell"
        set keep 1
        break
      }
    }
    if {$keep} continue
    foreach cluster $list {
      lassign $cluster sx sy pins
      set n [llength $pins]
      set location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
      puts "ECO clock buffer eco_clkbuf_$count on $net: $n pins"
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] -location $location \
        -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
      incr count
    }
  }
  puts "ECO clock pins over $limit_ns ns ($port_limit_ns ns at port registers) at the slow corner: $over;\
    buffers inserted: $count"
  return $count
}
