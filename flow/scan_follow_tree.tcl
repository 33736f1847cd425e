# SCAN CHAINS ALONG THE CLOCK TREE
# Sourced inside a procedure by the flow, so every name here is global. ::scan_follow_tree reorders each chain once the
# tree is built and before timing repair. A hop between flops on distant branches is a hold path that repair may not
# close (-1.044 ns on u_mbist/u_portb/expected[28] SCD in r19), so a chain keeps to one leaf clock net as long as it
# can, then to one clock gate's subtree, and otherwise goes to the nearest flop.

# The stitcher's pattern for a synchronizer's first stage
set ::scan_follow_first_stage {(^|/)u_[a-z0-9_]*sync[a-z0-9_]*/stage1}

# NETLIST
proc ::scan_follow_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# Buffers and hold delay cells, never inverters
proc ::scan_follow_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc ::scan_follow_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# GEOMETRY
proc ::scan_follow_center {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc ::scan_follow_pin_center {pin} {
  if {[string match *dbITerm* $pin]} {
    return [::scan_follow_center [$pin getInst]]
  }
  ::scan_follow_center $pin
}

proc ::scan_follow_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc ::scan_follow_hpwl {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [::scan_follow_center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [::scan_follow_center $bterm]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# CLOCK TREE
# The leaf is the net on the clock pin. The gate is the first cell above it that is neither a buffer nor an inverter
# (a clock gate or one of its copies), or the clock port for an ungated register.
proc ::scan_follow_gate {leaf} {
  set key [$leaf getName]
  if {[info exists ::scan_follow_gates($key)]} {
    return $::scan_follow_gates($key)
  }
  set net $leaf
  set gate ""
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set gate [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven [$net getName]"}]
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set gate [$inst getName]
      break
    }
    set net [$input getNet]
  }
  set ::scan_follow_gates($key) $gate
}

proc ::scan_follow_clock {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return [list "none" "none"]
  }
  list [$leaf getName] [::scan_follow_gate $leaf]
}

# CHAIN TRACE
# Scan inputs and scan_out ports reached from a net through repeaters, each with the input pins on the way
proc ::scan_follow_stops {net} {
  set stops {}
  set pending [list [list $net {}]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending step]
    lassign $step net pins
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm [linsert $pins end $bterm]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[::scan_follow_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops [list flop $inst [linsert $pins end $iterm]]
      } elseif {[::scan_follow_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [linsert $pins end $iterm]]
        }
      }
    }
  }
  return $stops
}

# Each chain from its scan_in port, as a dict of flops (in order), previous (flop name to the one before it), head
# (net on the first SCD), tail (pin that takes the last Q net to scan_out), start and finish (um), repeaters on the
# scan paths, end (port reached) and problem.
proc ::scan_follow_trace {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain [dict create flops {} previous {} head NULL tail NULL start [::scan_follow_center $port] finish {} \
      repeaters {} end "" problem ""]
    set net [$port getNet]
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        dict set chain problem "[expr {$last eq "" ? "scan_in\[$index\]" : "Q of $last"}] is unconnected"
        break
      }
      set stops [::scan_follow_stops $net]
      if {[llength $stops] != 1} {
        set names [lmap stop $stops { [lindex $stop 1] getName }]
        dict set chain problem "after [expr {$last eq "" ? "scan_in\[$index\]" : $last}] the scan path reaches\
          [expr {[llength $names] ? [join $names {, }] : "nothing"}]"
        break
      }
      lassign [lindex $stops 0] kind object pins
      foreach pin [lrange $pins 0 end-1] {
        dict lappend chain repeaters [[$pin getInst] getName]
      }

      # scan_out
      # The pin that moves is the one on the last net of the path that has other loads as well, so that buffers
      # shared with the function stay where they are.
      if {$kind eq "port"} {
        dict set chain end [$object getName]
        set tail [lindex $pins 0]
        foreach pin [lrange $pins 1 end] {
          if {[::scan_follow_loads [$pin getNet]] > 1} {
            set tail $pin
          }
        }
        dict set chain tail $tail
        dict set chain finish [::scan_follow_pin_center $tail]
        break
      }

      # next flop
      set name [$object getName]
      if {[dict exists $chain previous $name]} {
        dict set chain problem "$name is reached twice"
        break
      }
      if {$last eq ""} {
        set head [[lindex $pins end] getNet]
        dict set chain head $head
        if {[$head getFirstOutput] ne "NULL"} {
          dict set chain start [::scan_follow_center [[$head getFirstOutput] getInst]]
        }
      }
      dict set chain previous $name $last
      dict lappend chain flops $object
      set last $name
      set net [[$object findITerm Q] getNet]
    }
    dict set chains $index $chain
  }
  if {![dict size $chains]} {
    error "scan_follow_tree: the design has no scan_in\[0\]"
  }
  return $chains
}

# CHECKS
# Without expected flop sets only the trace is checked, as on the stitched input.
proc ::scan_follow_check {chains {expected {}}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[::scan_follow_flop $inst] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      error "scan_follow_tree: SCD of [$inst getName] is unconnected"
    }
  }
  dict for {index chain} $chains {
    set port "scan_out\[$index\]"
    if {[dict get $chain end] ne $port} {
      error "scan_follow_tree: chain $index does not reach $port ([dict get $chain problem])"
    }
    if {![dict size $expected]} {
      continue
    }
    set names [lsort [lmap inst [dict get $chain flops] { $inst getName }]]
    set wanted [dict get $expected $index]
    if {$names ne $wanted} {
      set lost 0
      foreach name $wanted {
        incr lost [expr {$name ni $names}]
      }
      set gained 0
      foreach name $names {
        incr gained [expr {$name ni $wanted}]
      }
      error "scan_follow_tree: chain $index flop set changed ($lost lost, $gained gained)"
    }
    set last [[lindex [dict get $chain flops] end] getName]
    if {[regexp $::scan_follow_first_stage $last]} {
      error "scan_follow_tree: chain $index ends on the synchronizer first stage $last"
    }
  }
}

# ORDER
proc ::scan_follow_nearest {point names} {
  set best -1
  set shortest inf
  set index 0
  foreach name $names {
    set distance [::scan_follow_distance $point $::scan_follow_xy($name)]
    if {$distance < $shortest} {
      set shortest $distance
      set best $index
    }
    incr index
  }
  list $best $shortest
}

# Leaf groups one after another from a point: the nearest group behind the same gate, else the nearest of all, each
# walked by nearest neighbour
proc ::scan_follow_walk {names from} {
  set groups {}
  set gates {}
  foreach name $names {
    dict lappend groups $::scan_follow_leaf($name) $name
    dict set gates $::scan_follow_leaf($name) $::scan_follow_gate_of($name)
  }
  set order {}
  set here $from
  set gate ""
  while {[dict size $groups]} {
    set best ""
    set best_key {2 inf}
    dict for {leaf members} $groups {
      set other [expr {[dict get $gates $leaf] ne $gate}]
      if {$other > [lindex $best_key 0]} {
        continue
      }
      set distance [lindex [::scan_follow_nearest $here $members] 1]
      if {$other < [lindex $best_key 0] || $distance < [lindex $best_key 1]} {
        set best $leaf
        set best_key [list $other $distance]
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set index [lindex [::scan_follow_nearest $here $members] 0]
      set name [lindex $members $index]
      lappend order $name
      set here $::scan_follow_xy($name)
      set members [lreplace $members $index $index]
    }
    set gate [dict get $gates $best]
  }
  return $order
}

# Leaf changes, gate changes and hop length (um) of an order of flop names
proc ::scan_follow_score {names} {
  set leaves 0
  set gates 0
  set length 0.0
  set previous ""
  foreach name $names {
    if {$previous ne ""} {
      incr leaves [expr {$::scan_follow_leaf($name) ne $::scan_follow_leaf($previous)}]
      incr gates [expr {$::scan_follow_gate_of($name) ne $::scan_follow_gate_of($previous)}]
      set length [expr {$length + [::scan_follow_distance $::scan_follow_xy($previous) $::scan_follow_xy($name)]}]
    }
    set previous $name
  }
  list $leaves $gates $length
}

# Hop from one flop name to the next as leaf change, gate change and length. The port legs (@start, @finish) count
# length only.
proc ::scan_follow_hop {from to} {
  set length [::scan_follow_distance $::scan_follow_xy($from) $::scan_follow_xy($to)]
  if {[string index $from 0] eq "@" || [string index $to 0] eq "@"} {
    return [list 0 0 $length]
  }
  list [expr {$::scan_follow_leaf($from) ne $::scan_follow_leaf($to)}] \
    [expr {$::scan_follow_gate_of($from) ne $::scan_follow_gate_of($to)}] $length
}

# Eight nearest flops of each flop and port of a chain
proc ::scan_follow_neighbours {names} {
  array unset ::scan_follow_near
  foreach name [list @start @finish {*}$names] {
    set distances {}
    foreach other $names {
      if {$other ne $name} {
        lappend distances [list $other [::scan_follow_distance $::scan_follow_xy($name) $::scan_follow_xy($other)]]
      }
    }
    set ::scan_follow_near($name) [lmap item [lrange [lsort -real -index 1 $distances] 0 7] { lindex $item 0 }]
  }
}

# Sum of hops, each weighted by its sign
proc ::scan_follow_delta {hops} {
  set delta {0 0 0.0}
  foreach {from to sign} $hops {
    set delta [lmap total $delta value [::scan_follow_hop $from $to] { expr {$total + $sign * $value} }]
  }
  return $delta
}

# Two-opt between the fixed port legs, from each flop towards its eight nearest, taking only the moves that shorten
# the chain without adding a leaf or gate change
proc ::scan_follow_untangle {order} {
  set nodes [list @start {*}$order @finish]
  set last [expr {[llength $nodes] - 1}]
  for {set k 0} {$k <= $last} {incr k} {
    set node($k) [lindex $nodes $k]
    set position($node($k)) $k
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set p 0} {$p < $last} {incr p} {
      foreach other $::scan_follow_near($node($p)) {
        set q $position($other)
        if {$q > $p + 1} {
          set i $p
          set j $q
        } elseif {$q < $p - 1} {
          set i $q
          set j $p
        } else {
          continue
        }
        lassign [::scan_follow_delta [list $node($i) $node($j) 1 $node([expr {$i + 1}]) $node([expr {$j + 1}]) 1 \
          $node($i) $node([expr {$i + 1}]) -1 $node($j) $node([expr {$j + 1}]) -1]] leaves gates length
        if {$leaves > 0 || $gates > 0 || $length > -0.01} {
          continue
        }
        for {set low [expr {$i + 1}]; set high $j} {$low < $high} {incr low; incr high -1} {
          set swap $node($low)
          set node($low) $node($high)
          set node($high) $swap
          set position($node($low)) $low
          set position($node($high)) $high
        }
        set improved 1
        break
      }
    }
    if {!$improved} {
      break
    }
  }
  set result {}
  for {set k 1} {$k < $last} {incr k} {
    lappend result $node($k)
  }
  return $result
}

# Or-opt of whole leaf groups: a run of flops on one leaf moves, either way round, into the gap beside one of the
# nearest flops of its ends, if that shortens the chain without adding a leaf or gate change
proc ::scan_follow_relocate {order} {
  set nodes [list @start {*}$order @finish]
  set s 1
  while {$s < [llength $nodes] - 1} {
    set e $s
    set leaf $::scan_follow_leaf([lindex $nodes $s])
    while {$e + 2 < [llength $nodes] && $::scan_follow_leaf([lindex $nodes [expr {$e + 1}]]) eq $leaf} {
      incr e
    }
    set first [lindex $nodes $s]
    set last [lindex $nodes $e]
    set before [lindex $nodes [expr {$s - 1}]]
    set after [lindex $nodes [expr {$e + 1}]]
    set rest [lreplace $nodes $s $e]
    set block [lrange $nodes $s $e]
    set removal [list $before $after 1 $before $first -1 $last $after -1]
    set moved 0
    foreach neighbour [lsort -unique [concat $::scan_follow_near($first) $::scan_follow_near($last)]] {
      set p [lsearch -exact $rest $neighbour]
      if {$p < 0} {
        continue
      }
      foreach gap [list [expr {$p - 1}] $p] {
        if {$gap < 0 || $gap + 1 >= [llength $rest] || $gap == $s - 1} {
          continue
        }
        set u [lindex $rest $gap]
        set v [lindex $rest [expr {$gap + 1}]]
        foreach {a b turned} [list $first $last 0 $last $first 1] {
          lassign [::scan_follow_delta [concat $removal [list $u $a 1 $b $v 1 $u $v -1]]] leaves gates length
          if {$leaves > 0 || $gates > 0 || $length > -0.01} {
            continue
          }
          set piece [expr {$turned ? [lreverse $block] : $block}]
          set nodes [linsert $rest [expr {$gap + 1}] {*}$piece]
          set moved 1
          break
        }
        if {$moved} {
          break
        }
      }
      if {$moved} {
        break
      }
    }
    if {!$moved} {
      set s [expr {$e + 1}]
    }
  }
  lrange $nodes 1 end-1
}

# Walked from the first flop, or from the last and turned round, whichever changes leaf and gate less and then is
# shorter with its end legs
proc ::scan_follow_order {chain ends} {
  set names [lmap inst [dict get $chain flops] { $inst getName }]
  if {[llength $names] <= 3} {
    return $names
  }

  # The caller picks the first and last flop, since they are port registers in the test modes.
  lassign $ends first last
  if {$first ni $names || $last ni $names || $first eq $last} {
    error "scan_follow_tree: chain ends $first and $last are not two flops of the chain"
  }
  set names [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names $first] $last]
  set start $::scan_follow_xy($first)
  set finish $::scan_follow_xy($last)
  set best {}
  set best_key {}
  set ::scan_follow_xy(@start) $start
  set ::scan_follow_xy(@finish) $finish
  ::scan_follow_neighbours $names
  foreach order [list [::scan_follow_walk $names $start] [lreverse [::scan_follow_walk $names $finish]]] {
    set order [::scan_follow_untangle [::scan_follow_relocate [::scan_follow_untangle $order]]]
    lassign [::scan_follow_score $order] leaves gates length
    set length [expr {$length + [::scan_follow_distance $start $::scan_follow_xy([lindex $order 0])] +
                      [::scan_follow_distance $::scan_follow_xy([lindex $order end]) $finish]}]
    set key [list $leaves $gates $length]
    if {$best_key eq "" || [::scan_follow_better $key $best_key]} {
      set best $order
      set best_key $key
    }
  }

  concat [list $first] $best [list $last]
}

proc ::scan_follow_better {key than} {
  foreach a $key b $than {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return 0
}

# REWIRE
# A moved SCD goes straight onto the Q net of the flop before it. Hops that stay keep their buffers and delay cells.
proc ::scan_follow_rewire {chain order} {
  set block [ord::get_db_block]
  set flops [dict get $chain flops]
  if {![llength $flops]} {
    return 0
  }
  set moved 0
  set last ""
  foreach name $order {
    if {[dict get $chain previous $name] ne $last} {
      set scan [[$block findInst $name] findITerm SCD]
      $scan disconnect
      if {$last eq ""} {
        $scan connect [dict get $chain head]
      } else {
        $scan connect [[[$block findInst $last] findITerm Q] getNet]
      }
      incr moved
    }
    set last $name
  }
  if {[[lindex $flops end] getName] ne $last} {
    set tail [dict get $chain tail]
    $tail disconnect
    $tail connect [[[$block findInst $last] findITerm Q] getNet]
    incr moved
  }
  return $moved
}

# Repeaters of the old scan paths that now drive nothing
proc ::scan_follow_prune {names} {
  set block [ord::get_db_block]
  set removed 0
  set names [lsort -unique $names]
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && [::scan_follow_loads $output] > 0} {
        lappend kept $name
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set names $kept
  }
  return $removed
}

# Q nets of the chains, with their length (um) and loads
proc ::scan_follow_q_nets {chains} {
  set nets {}
  dict for {index chain} $chains {
    foreach inst [dict get $chain flops] {
      set net [[$inst findITerm Q] getNet]
      dict set nets [$net getName] [list [::scan_follow_hpwl $net] [::scan_follow_loads $net]]
    }
  }
  return $nets
}

# REORDER
# Ends is a dict from chain index to its first and last flop names.
proc ::scan_follow_tree {ends} {
  array unset ::scan_follow_gates
  array unset ::scan_follow_xy
  array unset ::scan_follow_leaf
  array unset ::scan_follow_gate_of

  set before [::scan_follow_trace]
  ::scan_follow_check $before
  set expected {}
  dict for {index chain} $before {
    foreach inst [dict get $chain flops] {
      set name [$inst getName]
      set ::scan_follow_xy($name) [::scan_follow_center $inst]
      lassign [::scan_follow_clock $inst] ::scan_follow_leaf($name) ::scan_follow_gate_of($name)
    }
    dict set expected $index [lsort [lmap inst [dict get $chain flops] { $inst getName }]]
  }
  set q_before [::scan_follow_q_nets $before]

  # new order
  set moved 0
  set repeaters {}
  dict for {index chain} $before {
    incr moved [::scan_follow_rewire $chain [::scan_follow_order $chain [dict get $ends $index]]]
    lappend repeaters {*}[dict get $chain repeaters]
  }
  set removed [::scan_follow_prune $repeaters]

  # result
  set after [::scan_follow_trace]
  ::scan_follow_check $after $expected

  puts "Scan chains along the clock tree, before -> after:"
  puts [format "  %-5s %6s %14s %14s %20s" chain flops "leaf changes" "gate changes" "hop length (um)"]
  set totals {0 0 0.0 0 0 0.0}
  dict for {index chain} $after {
    set old [::scan_follow_score [lmap inst [dict get $before $index flops] { $inst getName }]]
    set new [::scan_follow_score [lmap inst [dict get $chain flops] { $inst getName }]]
    set totals [lmap total $totals value [concat $old $new] { expr {$total + $value} }]
    puts [format "  %-5d %6d %6d -> %-5d %6d -> %-5d %8.0f -> %-8.0f" $index [llength [dict get $chain flops]] \
      [lindex $old 0] [lindex $new 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2]]
  }
  lassign $totals leaves_old gates_old length_old leaves_new gates_new length_new
  puts [format "  %-5s %6s %6d -> %-5d %6d -> %-5d %8.0f -> %-8.0f" all "" $leaves_old $leaves_new $gates_old \
    $gates_new $length_old $length_new]

  # longest scan nets
  # Moved hops lose the buffers that repair put on the old ones, and only the repair of the global route stage
  # buffers them again.
  set longest {}
  foreach chains [list $before $after] {
    set hop 0.0
    set leg 0.0
    dict for {index chain} $chains {
      set flops [dict get $chain flops]
      set leg [expr {max($leg, [::scan_follow_distance [dict get $chain start] [::scan_follow_center [lindex $flops 0]]],
                          [::scan_follow_distance [::scan_follow_center [lindex $flops end]] [dict get $chain finish]])}]
      foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set hop [expr {max($hop, [::scan_follow_distance [::scan_follow_center $from] [::scan_follow_center $to]])}]
      }
    }
    lappend longest $hop $leg
  }
  puts [format "Scan chains along the clock tree: longest hop %.0f -> %.0f um, longest port leg %.0f -> %.0f um" \
    {*}[lmap position {0 2 1 3} { lindex $longest $position }]]

  # Q nets that took a moved SCD
  set q_after [::scan_follow_q_nets $after]
  set longer 0
  set added 0.0
  set crowded_before 0
  set crowded_after 0
  dict for {name values} $q_after {
    lassign [dict get $q_before $name] length_old loads_old
    lassign $values length_new loads_new
    if {$length_new > $length_old + 0.01} {
      incr longer
      set added [expr {$added + $length_new - $length_old}]
    }
    incr crowded_before [expr {$loads_old > 8}]
    incr crowded_after [expr {$loads_new > 8}]
  }
  puts [format "Scan chains along the clock tree: %d scan pins moved, %d scan repeaters removed, %d Q nets longer by\
    %.0f um in all, %d -> %d Q nets above 8 loads" $moved $removed $longer $added $crowded_before $crowded_after]
}
