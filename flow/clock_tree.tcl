# CLOCK TREE STRUCTURE
# ::clock_tree_prepare runs before the tree builder and ::clock_tree_finish after it. The flow sources its hooks
# inside a procedure, so shared names are global.

set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]

# The tree builder skips every net that already holds a cell of its buffer list (CTS-0105), so the branch buffers
# placed before the tree are of a size that the list leaves out. The branch buffer drives the wire from the clock pin
# to the branch's own tree: as sg13g2_buf_2 it took 0.98 ns at sign-off's slow corner in r30 and left the clk_dec
# port registers 1.69 ns after the mean of the clock's registers.
set ::clock_branch_cell sg13g2_buf_16
if {$::clock_branch_cell in $::env(CTS_BUF_LIST)} {
  error "$::clock_branch_cell is in CTS_BUF_LIST, so the tree builder would skip the nets that hold it"
}

# Padding buffers that the clock-tree stage leaves out at the head of each port branch. Placement estimates read the
# long clock wires of r31 about 2.5 times lighter than sign-off's extraction, and the clk_dec port registers 0.87 ns
# earlier against the clock's mean than sign-off did. Taking the branch onto the port's net (below) removes about
# 0.5 ns of that, the wires from the port to the tree's leaf and back. The branch is therefore left early by four
# buffers (about 0.54 ns at the slow corner), and the ECO stage pads it to the mean on extracted wires
# (::clock_balance_routed), where a buffer can be added but not taken out.
set ::clock_reserve 4
# One sg13g2_buf_4 of padding at the slow and fast corners: 0.128 to 0.142 and 0.049 to 0.053 ns in r31's
# clock-tree stage. The tree check on placement estimates allows the branch to lie one buffer more than the reserve
# early, on top of the limit.
set ::clock_pad_step {0.135 0.051}

# Leaves that span more than this are split after the tree, into groups of at most this span and eight pins.
set ::clock_leaf_span 250.0
set ::clock_group_span 150.0

# GEOMETRY
proc ::clock_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::clock_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::clock_dbu}]
}

proc ::clock_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [::clock_point $inst] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc ::clock_span {points} {
  set xs [lmap p $points { lindex $p 0 }]
  set ys [lmap p $points { lindex $p 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc ::clock_place {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
}

# NETLIST
proc ::clock_is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc ::clock_is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc ::clock_input {inst} {
  if {[::clock_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc ::clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins on a net: register and SRAM pins, and the inputs of gates and buffers, which lead further. Antenna
# diodes that routing adds to a clock net are no clock pins: in r31 the ECO stage's diode ANTENNA_223 on
# clknet_2_0_0_clk_sym lay 1,023 um from the net's driver.
proc ::clock_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[::clock_is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::clock_sinks_below {net} {
  set sinks {}
  foreach iterm [::clock_loads $net] {
    set inst [$iterm getInst]
    if {[::clock_is_gate $inst] || [::clock_is_buffer $inst]} {
      set out [::clock_output_net $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[::clock_sinks_below $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Gates between the clock port and a clock pin, the port side first
proc ::clock_gate_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[::clock_is_gate $driver]} {
      set chain [linsert $chain 0 $driver]
    } elseif {![::clock_is_buffer $driver]} {
      error "clock net [$net getName] is driven by [$driver getName], which is neither a gate nor a buffer"
    }
    set net [[::clock_input $driver] getNet]
  }
  return $chain
}

proc ::clock_new_buffer {name input point} {
  set master [[ord::get_db] findMaster $::clock_branch_cell]
  set inst [odb::dbInst_create $::clock_block $master $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  set net [odb::dbNet_create $::clock_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  ::clock_place $inst $point
  return $inst
}

# Copy of a gate, clocked from another net, with the same enable and test enable
proc ::clock_copy_gate {gate clock_net} {
  set name [$gate getName]_port
  set copy [odb::dbInst_create $::clock_block [$gate getMaster] $name]
  if {$copy eq "NULL"} {
    error "could not copy clock gate [$gate getName] as $name"
  }
  foreach iterm [$gate getITerms] {
    set terminal [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        set net [odb::dbNet_create $::clock_block ${name}_net]
        $net setSigType CLOCK
        $terminal connect $net
      }
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $terminal connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : [$iterm getNet]}]
    }
  }
  ::clock_place $copy [::clock_point $gate]
  return $copy
}

proc ::clock_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc ::clock_on_branch {iterm clock} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getName] eq "clock_port_$clock"} {
      return 1
    }
    set net [[::clock_input $driver] getNet]
  }
  return 0
}

# PORT REGISTERS
# Flops, counted as sign-off counts them: a clock gate whose latch captures an input is left out, its registers not.
# Names are the database's.
proc ::clock_port_registers {clock} {
  set registers {}
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  foreach end [sta::find_timing_paths -from $inputs -to $clock -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [[$end target_clk_path] pin]]]
    if {![$end is_path_delay] && [$end is_check] && ![::clock_is_gate $inst]} {
      dict set registers [$inst getName] 1
    }
  }
  set outputs {}
  foreach end [sta::find_timing_paths -from $clock -to [all_outputs] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[get_full_name $clock] in [lmap source [get_property $pin clocks] { get_full_name $source }]
          && ![::clock_is_gate $inst]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return $registers
}

# PORT BRANCHES
# Each clock gets one branch from its port that carries only the port registers, so that they can be balanced to each
# other without padding anywhere else. A gate whose registers are all port registers moves onto the branch whole.
# Port registers behind a gate that also clocks other registers get a copy of every gate on their way from the port,
# with the same enables, so that they stop exactly when the original registers would.
# SCAN CHAIN ENDS
# In the shift and capture modes each chain's first and last flop are port registers of their clock too, held to
# 1.2 ns from the mean. The chains are reordered after the tree, and each takes as its ends the two flops whose clock
# arrives nearest the mean of its clock's port registers at both corners. A synchronizer first stage is never last.
proc ::clock_through_repeaters {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]]} {
      lappend pins {*}[::clock_through_repeaters [[$inst getFirstOutput] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::clock_chain_ends {} {
  set ends {}
  for {set index 0} {[set port [$::clock_block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    foreach iterm [::clock_through_repeaters [$port getNet]] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend ends [[$iterm getInst] getName]
      }
    }
    set driver [[[$::clock_block findBTerm "scan_out\[$index\]"] getNet] getFirstDriverInst]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dly)} [[$driver getMaster] getName]]} {
      set driver [[[::clock_input $driver] getNet] getFirstDriverInst]
    }
    if {$driver eq "NULL"} {
      error "scan_out\[$index\] is driven by no flop"
    }
    lappend ends [$driver getName]
  }
  if {[llength $ends] != 2 * $index || $index == 0} {
    error "found [llength $ends] scan chain ends on $index chains"
  }
  return $ends
}

# Clock port above a clock pin
proc ::clock_source_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set net [[::clock_input [$net getFirstDriverInst]] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc ::clock_chain_end_choice {chains} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means {}
  dict for {clock names} $::clock_ports {
    set pins [::clock_sta_pins [lmap name $names { ::clock_register_iterm $name }]]
    dict set means $clock [list [::clock_mean $pins arrival_max_rise] [::clock_mean $pins arrival_min_rise]]
  }
  set ends {}
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set clock [::clock_source_port [::clock_register_iterm [[lindex $flops 0] getName]]]
    lassign [dict get $means $clock] late early
    set ranked {}
    foreach inst $flops {
      set pin [::clock_sta_pins [list [::clock_register_iterm [$inst getName]]]]
      set off [expr {max(abs([get_property $pin arrival_max_rise] - $late), abs([get_property $pin arrival_min_rise] - $early))}]
      lappend ranked [list $off [$inst getName]]
    }
    set ranked [lsort -real -index 0 $ranked]
    set first [lindex $ranked 0 1]
    set last ""
    foreach entry [lrange $ranked 1 end] {
      if {![regexp {(^|/)u_[a-z0-9_]*sync[a-z0-9_]*/stage1} [lindex $entry 1]] &&
          ![::clock_sends_across [$::clock_block findInst [lindex $entry 1]] $clock]} {
        set last [lindex $entry 1]
        break
      }
    }
    dict set ends $index [list $first $last]
    puts [format "Clock tree: chain %d ends on %s and %s, %.3f and %.3f ns from the port mean of %s" $index $first \
      $last [lindex $ranked 0 0] [lindex [lsearch -exact -inline -index 1 $ranked $last] 0] $clock]
  }
  return $ends
}

# A flop whose data another clock's registers take is the source of a crossing, and scan_out would take it without
# the crossing's qualifier: r32's chain 0 ended on u_irq/report_events[1], a word held for clk_fab, and sign-off's
# crossings check failed on it. Such a flop ends no chain.
proc ::clock_sends_across {inst clock} {
  set q [$inst findITerm Q]
  if {$q eq "NULL"} {
    return 0
  }
  foreach end [sta::find_timing_paths -through [::clock_sta_pins [list $q]] -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1] {
    set target [get_property $end endpoint_clock]
    if {$target ne "" && [get_full_name $target] ne $clock} {
      return 1
    }
  }
  return 0
}

proc ::clock_add_chain_ends {ports} {
  foreach name [::clock_chain_ends] {
    set clock [::clock_source_port [::clock_register_iterm $name]]
    if {$name ni [dict get $ports $clock]} {
      dict lappend ports $clock $name
    }
  }
  return $ports
}

proc ::clock_tree_prepare {} {
  set ::clock_register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin lib_pin_name]
  }
  set ::clock_ports {}
  set ::clock_heads {}
  set ::clock_copies {}
  set ::clock_padding {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set registers [::clock_port_registers $clock]
    if {![dict size $registers]} {
      error "no port registers found on $name"
    }

    set port [$::clock_block findBTerm [get_full_name [get_property $clock sources]]]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_point [list [expr {[$port_box xCenter] / double($::clock_dbu)}] [expr {[$port_box yCenter] / double($::clock_dbu)}]]

    set branch [::clock_new_buffer clock_port_$name $port_net $port_point]
    set branch_net [$branch findITerm X]
    set branch_net [$branch_net getNet]
    set direct [::clock_new_buffer clock_port_${name}_direct $branch_net $port_point]
    set direct_net [[$direct findITerm X] getNet]

    set moved {}
    set copied {}
    set direct_loads {}
    set placed 0
    dict for {register _} $registers {
      set inst [$::clock_block findInst $register]
      if {[::clock_is_gate $inst]} {
        set pin [$inst findITerm CLK]
      } elseif {[dict exists $::clock_register_pins $register]} {
        set pin [$inst findITerm [dict get $::clock_register_pins $register]]
      } else {
        error "port register $register has no clock pin"
      }
      if {[::clock_on_branch $pin $name]} {
        continue
      }
      set chain [::clock_gate_chain $pin]
      set parent $branch_net
      set done 0
      foreach gate $chain {
        set gate_name [$gate getName]
        if {[dict exists $moved $gate_name]} {
          set done 1
          break
        }
        if {[dict exists $copied $gate_name]} {
          set parent [::clock_output_net [dict get $copied $gate_name]]
          continue
        }
        set others 0
        foreach sink [::clock_sinks_below [::clock_output_net $gate]] {
          if {![dict exists $registers [[$sink getInst] getName]]} {
            incr others
          }
        }
        if {$others == 0} {
          ::clock_move [$gate findITerm CLK] $parent
          dict set moved $gate_name 1
          set done 1
          break
        }
        set copy [::clock_copy_gate $gate $parent]
        dict set copied $gate_name $copy
        set parent [::clock_output_net $copy]
      }
      if {$done} {
        continue
      }
      if {$parent eq $branch_net && ![::clock_is_gate $inst]} {
        set parent $direct_net
        lappend direct_loads $inst
      }
      ::clock_move $pin $parent
      incr placed
    }

    # copies and the direct buffer sit at their loads
    if {[llength $direct_loads]} {
      ::clock_place $direct [::clock_centroid $direct_loads]
    } else {
      odb::dbInst_destroy $direct
      odb::dbNet_destroy $direct_net
    }
    # A copy that clocks both registers and gates gives its registers a buffer of their own, so that the two can be
    # padded apart.
    foreach copy [dict values $copied] {
      set out [::clock_output_net $copy]
      set loads [lmap iterm [::clock_loads $out] { $iterm getInst }]
      if {![llength $loads]} {
        error "the copy [$copy getName] clocks nothing"
      }
      set registers_here [lmap iterm [::clock_leaf_pins $out] { $iterm getInst }]
      if {[llength $registers_here] && [llength $registers_here] < [llength $loads]} {
        set buffer [::clock_new_buffer [$copy getName]_direct $out [::clock_centroid $registers_here]]
        foreach iterm [::clock_leaf_pins $out] {
          ::clock_move $iterm [::clock_output_net $buffer]
        }
      }
      ::clock_place $copy [::clock_centroid $loads]
    }

    set heads [lmap iterm [::clock_loads $branch_net] { $iterm getInst }]
    dict set ::clock_ports $name [dict keys $registers]
    dict set ::clock_heads $name [lmap head $heads { $head getName }]
    dict set ::clock_copies $name [lmap copy [dict values $copied] { $copy getName }]
    puts "Clock tree: $name has [dict size $registers] port registers on its branch, [llength $direct_loads] of them\
      ungated, [dict size $moved] gates moved whole and [dict size $copied] copied: [dict keys $copied]"
  }
}

# AFTER THE CLOCK TREE
proc ::clock_sta_pins {iterms} {
  set wanted {}
  foreach iterm $iterms {
    dict set wanted [$iterm getId] 1
  }
  set pins {}
  foreach net [lsort -unique [lmap iterm $iterms { $iterm getNet }]] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set db [sta::sta_to_db_pin $pin]
      if {$db ne "NULL" && [dict exists $wanted [$db getId]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != [llength $iterms]} {
    error "found [llength $pins] of [llength $iterms] clock pins in the timer"
  }
  return $pins
}

proc ::clock_register_iterm {name} {
  set inst [$::clock_block findInst $name]
  if {[::clock_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm [dict get $::clock_register_pins $name]]
}

# LEAF SPAN
# The tree builder clusters sinks by distance only on nets of more than 200 sinks, and the clock gates split the clocks
# into about 170 smaller nets, whose leaves have no distance limit. A leaf that spans more than the limit keeps the
# group of pins nearest its driver, and every other group gets a buffer of its own.
proc ::clock_groups {iterms} {
  set rest [lsort -real -index 1 [lmap iterm $iterms { list $iterm {*}[::clock_point [$iterm getInst]] }]]
  set groups {}
  while {[llength $rest]} {
    set group [list [lindex $rest 0]]
    lassign [lindex $rest 0] _ sx sy
    set rest [lsort -real -index 3 [lmap entry [lrange $rest 1 end] {
      list {*}$entry [expr {abs([lindex $entry 1] - $sx) + abs([lindex $entry 2] - $sy)}]
    }]]
    set left {}
    foreach entry $rest {
      set trial [concat $group [list [lrange $entry 0 2]]]
      if {[llength $group] < 8 && [::clock_span [lmap e $trial { lrange $e 1 2 }]] <= $::clock_group_span} {
        set group $trial
      } else {
        lappend left [lrange $entry 0 2]
      }
    }
    set rest $left
    lappend groups [lmap entry $group { lindex $entry 0 }]
  }
  return $groups
}

proc ::clock_leaf_pins {net} {
  set pins {}
  foreach iterm [::clock_loads $net] {
    set inst [$iterm getInst]
    if {![::clock_is_gate $inst] && ![::clock_is_buffer $inst]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ::clock_leaf_span_of {net} {
  set driver [$net getFirstDriverInst]
  set points [lmap iterm [::clock_leaf_pins $net] { ::clock_point [$iterm getInst] }]
  if {$driver ne "NULL"} {
    lappend points [::clock_point $driver]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  ::clock_span $points
}

proc ::clock_tree_nets {} {
  set nets {}
  foreach net [$::clock_block getNets] {
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && ([::clock_is_buffer $driver] || [::clock_is_gate $driver]) && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc ::clock_split_leaves {} {
  set nets {}
  foreach net [::clock_tree_nets] {
    if {[llength [::clock_leaf_pins $net]] && [::clock_leaf_span_of $net] > $::clock_leaf_span} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    set driver_point [::clock_point [$net getFirstDriverInst]]
    set groups [::clock_groups [::clock_leaf_pins $net]]
    set kept -1
    set best inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set points [lmap iterm [lindex $groups $index] { ::clock_point [$iterm getInst] }]
      set span [::clock_span [concat $points [list $driver_point]]]
      if {$span <= $::clock_leaf_span && $span < $best} {
        set kept $index
        set best $span
      }
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $kept} {
        continue
      }
      set group [lindex $groups $index]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins $group] \
        -location [::clock_centroid [lmap iterm $group { $iterm getInst }]] -buffer_name clock_leaf -net_name clock_leaf_net
      incr count
    }
  }
  puts "Clock tree: [llength $nets] leaves spanned more than $::clock_leaf_span um and got $count group buffers"
}

# PORT BRANCH BALANCE
# Each head of a branch (the buffer of the ungated port registers, a copied or moved gate) gets buffers
# in front of its clock pin until the range of its port registers' arrivals is centred on the latest head's, at
# both corners. The session holds the slow and fast corners, so late arrivals are the slow corner's and early ones the
# fast corner's. The whole branch then moves to the mean of all registers of its clock where it arrives before it.
proc ::clock_mean {pins property} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin $property }]] / double([llength $pins])}
}

proc ::clock_centre {pins property} {
  set values [lmap pin $pins { get_property $pin $property }]
  expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}
}

proc ::clock_offsets {pins reference} {
  list [expr {[::clock_mean $pins arrival_max_rise] - [::clock_mean $reference arrival_max_rise]}] \
       [expr {[::clock_mean $pins arrival_min_rise] - [::clock_mean $reference arrival_min_rise]}]
}

proc ::clock_centre_offsets {pins reference} {
  list [expr {[::clock_centre $pins arrival_max_rise] - [::clock_centre $reference arrival_max_rise]}] \
       [expr {[::clock_centre $pins arrival_min_rise] - [::clock_centre $reference arrival_min_rise]}]
}

proc ::clock_port_iterms {clock} {
  lmap name [dict get $::clock_ports $clock] { ::clock_register_iterm $name }
}

proc ::clock_head_iterms {clock head} {
  set ports [dict get $::clock_ports $clock]
  set inst [$::clock_block findInst $head]
  set iterms {}
  if {$head in $ports} {
    lappend iterms [$inst findITerm CLK]
  }
  set queue [list [::clock_output_net $inst]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [::clock_loads $net] {
      set load [$iterm getInst]
      if {[$load getName] in $ports} {
        lappend iterms $iterm
      }
      if {[::clock_is_gate $load] || [::clock_is_buffer $load]} {
        lappend queue [::clock_output_net $load]
      }
    }
  }
  return $iterms
}

proc ::clock_unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      ::clock_move $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Buffers in front of a clock pin until the offsets that the measure returns are closest to zero at both corners
proc ::clock_pad {iterm measure name {reserve 0}} {
  set offsets [{*}$measure]
  set location [::clock_point [$iterm getInst]]
  set pin [::clock_sta_pins [list $iterm]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  set steps [lmap a $offsets b [{*}$measure] { expr {$b - $a} }]
  set count 0
  set worst inf
  for {set n 0} {$n <= 40} {incr n} {
    set off [tcl::mathfunc::max {*}[lmap a $offsets step $steps { expr {abs($a + $n * $step)} }]]
    if {$off < $worst} {
      set count $n
      set worst $off
    }
  }
  set count [expr {max(0, $count - $reserve)}]
  if {$count == 0} {
    ::clock_unbuffer [[$iterm getNet] getFirstDriverInst]
  }
  for {set n 1} {$n < $count} {incr n} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location -buffer_name $name -net_name ${name}_net
  }
  estimate_parasitics -placement
  list $count [lmap a $offsets step $steps { expr {$a + $count * $step} }]
}

# Points where a branch can be padded: its heads, and below the copies every gate and register buffer
proc ::clock_pad_points {clock} {
  set points {}
  set queue [dict get $::clock_heads $clock]
  while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend points $name
    if {$name in [dict get $::clock_copies $clock]} {
      set nets [list [::clock_output_net [$::clock_block findInst $name]]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [::clock_loads $net] {
          set load [$iterm getInst]
          if {[::clock_is_gate $load] || [string match *_direct [$load getName]]} {
            lappend queue [$load getName]
          } elseif {[::clock_is_buffer $load]} {
            lappend nets [::clock_output_net $load]
          }
        }
      }
    }
  }
  return $points
}

# Largest distance of a port register from the mean of all, at either corner, with the padding counts given, and
# the sum of squared distances, which lets the search move one group while another sets the largest
proc ::clock_spread {arrivals below counts steps} {
  set worst 0.0
  set squares 0.0
  foreach corner {0 1} {
    set values {}
    dict for {pin pair} $arrivals {
      set value [lindex $pair $corner]
      foreach point [dict get $below $pin] {
        set value [expr {$value + [dict get $counts $point] * [lindex $steps $corner]}]
      }
      lappend values $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    foreach value $values {
      set distance [expr {abs($value - $mean)}]
      set worst [expr {max($worst, $distance)}]
      set squares [expr {$squares + $distance * $distance}]
    }
  }
  list $worst $squares
}

# Clock pins of every register of a clock, SRAMs left out. Sign-off measures port skew from their mean arrival.
proc ::clock_all_pins {clock} {
  set all {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend all $pin
    }
  }
  return $all
}

proc ::clock_balance_branches {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # step of one padding buffer in front of a register buffer
  set probe [$::clock_block findInst clock_port_clk_sym_direct]
  set pins [::clock_sta_pins [::clock_leaf_pins [::clock_output_net $probe]]]
  set before [list [::clock_mean $pins arrival_max_rise] [::clock_mean $pins arrival_min_rise]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins [list [$probe findITerm A]]] \
    -location [::clock_point $probe] -buffer_name clock_pad_probe -net_name clock_pad_probe_net
  estimate_parasitics -placement
  set steps [lmap a $before b [list [::clock_mean $pins arrival_max_rise] [::clock_mean $pins arrival_min_rise]] { expr {$b - $a} }]
  ::clock_unbuffer [[[$probe findITerm A] getNet] getFirstDriverInst]
  estimate_parasitics -placement
  puts [format "Clock tree: one padding buffer adds %.3f/%.3f ns at the slow/fast corner" {*}$steps]

  dict for {clock names} $::clock_ports {
    set points [::clock_pad_points $clock]
    set arrivals {}
    set below {}
    foreach point $points {
      foreach iterm [::clock_head_iterms $clock $point] {
        dict lappend below [$iterm getId] $point
      }
    }
    foreach iterm [::clock_port_iterms $clock] {
      set pin [::clock_sta_pins [list $iterm]]
      dict set arrivals [$iterm getId] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      if {![dict exists $below [$iterm getId]]} {
        error "port register [[$iterm getInst] getName] lies below no padding point of $clock"
      }
    }

    if {[info exists ::env(CLOCK_TREE_DUMP)]} {
      set dump [open $::env(CLOCK_TREE_DUMP)_$clock w]
      dict for {id pair} $arrivals { puts $dump "$id $pair [dict get $below $id]" }
      close $dump
    }
    # counts by coordinate descent
    set counts {}
    foreach point $points {
      dict set counts $point 0
    }
    set start [lindex [::clock_spread $arrivals $below $counts $steps] 0]
    for {set pass 0} {$pass < 6} {incr pass} {
      foreach point $points {
        set best [dict get $counts $point]
        set least {inf inf}
        for {set n 0} {$n <= 30} {incr n} {
          dict set counts $point $n
          lassign [::clock_spread $arrivals $below $counts $steps] spread squares
          if {$spread < [lindex $least 0] - 1e-4 || ($spread < [lindex $least 0] + 1e-4 && $squares < [lindex $least 1])} {
            set least [list $spread $squares]
            set best $n
          }
        }
        dict set counts $point $best
      }
    }

    # padding
    foreach point $points {
      set count [dict get $counts $point]
      for {set n 1} {$n <= $count} {incr n} {
        set inst [$::clock_block findInst $point]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins [list [::clock_input $inst]]] \
          -location [::clock_point $inst] -buffer_name clock_pad_$clock -net_name clock_pad_${clock}_net
      }
      if {$count} {
        dict lappend ::clock_padding $clock [list $point $count]
        puts "Clock tree: $clock padding $count at $point"
      }
    }
    estimate_parasitics -placement
    puts [format "Clock tree: %s port registers within %.3f ns of their mean, then %.3f expected behind %d padding\
      buffers at %d points" $clock $start [lindex [::clock_spread $arrivals $below $counts $steps] 0] \
      [tcl::mathop::+ {*}[dict values $counts]] [llength [lsearch -exact -all -not [dict values $counts] 0]]]

    # the whole branch to the mean of every register of its clock, which is where sign-off measures port skew from
    set all [::clock_all_pins $clock]
    set measure [list apply {{clock all} {
      ::clock_offsets [::clock_sta_pins [::clock_port_iterms $clock]] $all
    }} $clock $all]
    set before [{*}$measure]
    set branch [$::clock_block findInst clock_port_$clock]
    if {[tcl::mathfunc::max {*}$before] < 0} {
      lassign [::clock_pad [$branch findITerm A] $measure clock_port_delay_$clock $::clock_reserve] count after
    } else {
      set count 0
      set after $before
    }
    dict lappend ::clock_padding $clock [list clock_port_$clock $count]
    puts [format "Clock tree: %s port registers %+.3f/%+.3f ns from the mean of all its registers at the slow/fast\
      corner, then %+.3f/%+.3f behind %d buffers at the port" $clock {*}$before {*}$after $count]
  }
}

# PORT BRANCH BALANCE ON EXTRACTED WIRES
# Runs in the ECO stage, on the routed database with extracted parasitics loaded at the slow and fast corners. The
# points are the branch buffer at the port, every gate on the branch and every buffer of ungated port registers
# (*_direct). Each gets buffers in front of its clock input, found by coordinate descent, until the port registers lie
# as near the mean arrival of all registers of their clock as they can at both corners; that mean moves with them.
# Buffers are only added: the clock-tree stage left each branch early for this (::clock_reserve).
proc ::clock_routed_points {clock} {
  set branch [$::clock_block findInst clock_port_$clock]
  if {$branch eq "NULL"} {
    error "no branch buffer clock_port_$clock"
  }
  set points [list clock_port_$clock]
  set nets [list [::clock_output_net $branch]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [::clock_loads $net] {
      set load [$iterm getInst]
      if {[::clock_is_gate $load] || ([::clock_is_buffer $load] && [string match *_direct [$load getName]])} {
        lappend points [$load getName]
      }
      if {[::clock_is_gate $load] || [::clock_is_buffer $load]} {
        lappend nets [::clock_output_net $load]
      }
    }
  }
  return $points
}

# Largest distance of a port register from the mean of all registers of its clock, at either corner, and the sum of
# squared distances. sums holds the arrivals of the other registers summed per corner, total their count with the
# port registers.
proc ::clock_spread_to_mean {arrivals below counts steps sums total} {
  set worst 0.0
  set squares 0.0
  foreach corner {0 1} {
    set values {}
    dict for {pin pair} $arrivals {
      set value [lindex $pair $corner]
      foreach point [dict get $below $pin] {
        set value [expr {$value + [dict get $counts $point] * [lindex $steps $corner]}]
      }
      lappend values $value
    }
    set mean [expr {([lindex $sums $corner] + [tcl::mathop::+ {*}$values]) / double($total)}]
    foreach value $values {
      set distance [expr {abs($value - $mean)}]
      set worst [expr {max($worst, $distance)}]
      set squares [expr {$squares + $distance * $distance}]
    }
  }
  list $worst $squares
}

proc ::clock_balance_routed {steps} {
  set ::clock_register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin lib_pin_name]
  }
  set ::clock_ports {}
  foreach clock [all_clocks] {
    dict set ::clock_ports [get_full_name $clock] [dict keys [::clock_port_registers $clock]]
  }
  set added {}
  dict for {clock names} $::clock_ports {
    set points [::clock_routed_points $clock]
    set below {}
    foreach point $points {
      set inst [$::clock_block findInst $point]
      set iterms [expr {$point eq "clock_port_$clock" ? [::clock_port_iterms $clock] : [::clock_head_iterms $clock $point]}]
      foreach iterm $iterms {
        dict lappend below [$iterm getId] $point
      }
    }
    set arrivals {}
    set port_ids {}
    foreach iterm [::clock_port_iterms $clock] {
      set pin [::clock_sta_pins [list $iterm]]
      dict set arrivals [$iterm getId] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
      dict set port_ids [$iterm getId] 1
    }
    set sums {0.0 0.0}
    set total 0
    foreach pin [::clock_all_pins $clock] {
      incr total
      if {![dict exists $port_ids [[sta::sta_to_db_pin $pin] getId]]} {
        set sums [list [expr {[lindex $sums 0] + [get_property $pin arrival_max_rise]}] \
                       [expr {[lindex $sums 1] + [get_property $pin arrival_min_rise]}]]
      }
    }
    set counts {}
    foreach point $points {
      dict set counts $point 0
    }
    set start [::clock_spread_to_mean $arrivals $below $counts $steps $sums $total]
    for {set pass 0} {$pass < 6} {incr pass} {
      foreach point $points {
        set best [dict get $counts $point]
        set least {inf inf}
        for {set n 0} {$n <= 20} {incr n} {
          dict set counts $point $n
          lassign [::clock_spread_to_mean $arrivals $below $counts $steps $sums $total] spread squares
          if {$spread < [lindex $least 0] - 1e-4 || ($spread < [lindex $least 0] + 1e-4 && $squares < [lindex $least 1])} {
            set least [list $spread $squares]
            set best $n
          }
        }
        dict set counts $point $best
      }
    }
    set end [::clock_spread_to_mean $arrivals $below $counts $steps $sums $total]
    set buffers 0
    foreach point $points {
      set count [dict get $counts $point]
      set inst [$::clock_block findInst $point]
      for {set n 1} {$n <= $count} {incr n} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins [list [::clock_input $inst]]] \
          -location [::clock_point $inst] -buffer_name eco_clock_pad_$clock -net_name eco_clock_pad_${clock}_net
      }
      if {$count} {
        puts "ECO clock branch: $clock padding $count at $point"
        incr buffers $count
      }
    }
    dict set added $clock $buffers
    puts [format "ECO clock branch: %s port registers within %.3f ns of the mean of all its registers, then %.3f\
      expected behind %d buffers" $clock [lindex $start 0] [lindex $end 0] $buffers]
  }
  return $added
}

# CHECKS
# The branch holds every port register, the copies hold nothing else, no leaf spans more than its limit, the tree
# builder added no latency padding, and port registers stay within the sign-off bound of their mean at both corners.
# Port registers and copies are found again from the database, so the check also runs on a database alone.
proc ::clock_tree_check {limits {parasitics placement} {early {0.0 0.0}}} {
  set faults {}
  set ::clock_register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin lib_pin_name]
  }
  set ::clock_ports {}
  foreach clock [all_clocks] {
    dict set ::clock_ports [get_full_name $clock] [dict keys [::clock_port_registers $clock]]
  }
  set test_ports [::clock_add_chain_ends $::clock_ports]
  set all_ports [concat {*}[dict values $::clock_ports]]
  dict for {clock names} $::clock_ports {
    foreach name $names {
      if {![::clock_on_branch [::clock_register_iterm $name] $clock]} {
        lappend faults "port register $name is not on the branch of $clock"
      }
    }
  }
  foreach inst [$::clock_block getInsts] {
    if {[::clock_is_gate $inst] && [string match *_port [$inst getName]]} {
      foreach iterm [::clock_sinks_below [::clock_output_net $inst]] {
        if {[[$iterm getInst] getName] ni $all_ports} {
          lappend faults "copy [$inst getName] clocks [[$iterm getInst] getName], which is no port register"
        }
      }
    }
  }
  foreach net [::clock_tree_nets] {
    set span [::clock_leaf_span_of $net]
    if {$span > $::clock_leaf_span} {
      lappend faults [format "leaf %s spans %.0f um" [$net getName] $span]
    }
  }
  foreach inst [$::clock_block getInsts] {
    if {[regexp {(^|/)delaybuf[^/]*$} [$inst getName]]} {
      lappend faults "latency padding [$inst getName] from the tree builder"
    }
  }
  set_propagated_clock [all_clocks]
  # On a routed database the extracted parasitics that the caller loaded are kept.
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics ne "loaded"} {
    error "clock tree check: parasitics must be placement or loaded, not $parasitics"
  }
  # Sign-off measures each port register's arrival from the mean arrival of every register of its clock.
  foreach {mode ports bounds} [list functional $::clock_ports $limits test $test_ports {clk_sym 1.2 clk_dec 1.2 clk_fab 1.2}] {
    dict for {clock limit} $bounds {
      set pins [::clock_sta_pins [lmap name [dict get $ports $clock] { ::clock_register_iterm $name }]]
      set all [::clock_all_pins $clock]
      foreach property {arrival_max_rise arrival_min_rise} allowance $early {
        set mean [::clock_mean $all $property]
        set late [tcl::mathfunc::max {*}[lmap pin $pins { expr {[get_property $pin $property] - $mean} }]]
        set soon [tcl::mathfunc::max {*}[lmap pin $pins { expr {$mean - [get_property $pin $property]} }]]
        puts [format "Clock tree: %s port registers of the %s mode at most %.3f ns after and %.3f ns before the mean of\
          all its registers (%s), bounds %.3f and %.3f" $clock $mode $late $soon $property $limit [expr {$limit + $allowance}]]
        if {$late > $limit} {
          lappend faults [format "%s port registers lie %.3f ns after the mean of all its registers in the %s mode (%s),\
            over %.3f" $clock $late $mode $property $limit]
        }
        if {$soon > $limit + $allowance} {
          lappend faults [format "%s port registers lie %.3f ns before the mean of all its registers in the %s mode (%s),\
            over %.3f" $clock $soon $mode $property [expr {$limit + $allowance}]]
        }
      }
    }
  }
  if {[llength $faults]} {
    error "clock tree check: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "Clock tree check passed"
}

# BRANCH AT THE PORT
# The branch buffer sits at the clock port, but the tree builder takes it for one more sink of the port's net and
# hangs it on a leaf of the main tree. In r31 the clk_dec branch so began 1.7 ns after the port at sign-off's slow
# corner, after four levels of the main tree and a 700 um return wire from the tree's leaf to the port, and its port
# registers arrived 1.1 ns after the clock's mean. The branch is taken back onto the port's own net here, and main-tree
# buffers that served only the branch are removed.
proc ::clock_tap_at_port {} {
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [$::clock_block findBTerm [get_full_name [get_property $clock sources]]]
    set port_net [$port getNet]
    set branch [$::clock_block findInst clock_port_$name]
    set input [$branch findITerm A]
    set net [$input getNet]
    if {$net eq $port_net} {
      continue
    }
    ::clock_move $input $port_net
    set removed 0
    while {[llength [::clock_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL" || ![::clock_is_buffer $driver]} {
        break
      }
      set above [[::clock_input $driver] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
    puts "Clock tree: branch of $name taken onto the port net [$port_net getName]; $removed main-tree buffers removed"
  }
  # Edits made on the database alone leave the estimator inconsistent (EST-0104 at the next insert_buffer) until the
  # parasitics are estimated again.
  estimate_parasitics -placement
}

# The padding goes in twice, the second time after legalization, since buffers stacked at one pin move when placed.
proc ::clock_tree_finish {} {
  ::clock_tap_at_port
  ::clock_split_leaves
  ::clock_balance_branches
  detailed_placement
  ::clock_balance_branches
  detailed_placement
}
