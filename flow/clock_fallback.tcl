# STREAM 1'S SUBTREE IN FALLBACK
# In fallback stream 1 is switched off and its clock gates stay closed; the BIST's gates stay closed whenever no BIST
# runs. The clock plan (specification, section Clock tree) keeps no running buffer or padding above such gates that
# serves only them. The clock-tree stage left some on r36's final database, where make clock-power found them running
# in fallback: the tree builder's buffer between the clk_dec root gate and stream 1's reader and output-buffer gates,
# its buffer in front of the copy of stream 1's reader gate, and eight padding buffers in front of that copy and of
# the gate of stream 1's data and valid port registers (75 uW in fallback, estimate).
# The ECO stage takes them out before it pads the port branches on extracted wires, and pads below such gates.
# It needs clock_tree.tcl.

# Gates that stop in fallback, by the RTL's instance names: stream 1's units and the BIST.
set ::clock_fallback_names {(^|/|\.)g_stream\[1\]\.|(^|/)u_obuf_s1_|^u_mbist/}

proc ::clock_fallback_gate {inst} {
  expr {[::clock_is_gate $inst] && [regexp $::clock_fallback_names [string map {\\ {}} [$inst getName]]]}
}

# The tree builder's load cells: inverters without a load that it hangs on nets to balance them
proc ::clock_load_cell {inst} {
  expr {[::clock_is_buffer $inst] && [::clock_output_net $inst] eq "NULL"}
}

proc ::clock_padding_cell {inst} {
  regexp {(^|/)(eco_)?clock_pad_} [$inst getName]
}

# Antenna diodes and load cells on a net that is about to go
proc ::clock_fallback_clear {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [::clock_load_cell $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Names of the nets that the steps below give new pins or take pins from, and that stay, and of the nets that they
# delete. The ECO stage reads its extraction again without both kinds (scripts/spef_without_nets.py).
set ::clock_fallback_changed {}
set ::clock_fallback_deleted {}

proc ::clock_fallback_remove {driver} {
  set net [::clock_output_net $driver]
  set above [[::clock_input $driver] getNet]
  foreach iterm [::clock_loads $net] {
    ::clock_move $iterm $above
  }
  ::clock_fallback_clear $net
  lappend ::clock_fallback_deleted [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend ::clock_fallback_changed [$above getName]
}

# 1. Padding in front of a gate that stops in fallback comes out; the gate hangs from the net above it.
proc ::clock_fallback_unpad {} {
  set removed 0
  foreach inst [$::clock_block getInsts] {
    if {![::clock_fallback_gate $inst]} {
      continue
    }
    while 1 {
      set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
      if {$driver eq "NULL" || ![::clock_padding_cell $driver] || [llength [::clock_loads [::clock_output_net $driver]]] != 1} {
        break
      }
      puts "Clock fallback: padding [$driver getName] in front of [$inst getName] taken out"
      ::clock_fallback_remove $driver
      incr removed
    }
  }
  return $removed
}

# 2. A buffer whose every load is a gate that stops in fallback comes out; its loads hang from the net above, if that
# net stays within the kit's fanout limit of 8.
proc ::clock_fallback_unbuffer {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::clock_block getInsts] {
      if {![::clock_is_buffer $inst] || [::clock_load_cell $inst] || [::clock_padding_cell $inst]} {
        continue
      }
      set input [::clock_input $inst]
      if {$input eq "NULL"} {
        continue
      }
      set loads [lmap iterm [::clock_loads [::clock_output_net $inst]] {
        if {[::clock_load_cell [$iterm getInst]]} continue
        $iterm getInst
      }]
      if {![llength $loads]} {
        continue
      }
      set stopped 1
      foreach load $loads {
        if {![::clock_fallback_gate $load]} {
          set stopped 0
        }
      }
      if {!$stopped} {
        continue
      }
      set above [llength [lmap iterm [::clock_loads [$input getNet]] {
        if {[::clock_load_cell [$iterm getInst]]} continue
        set iterm
      }]]
      if {$above - 1 + [llength $loads] > 8} {
        puts "Clock fallback: [$inst getName] serves only gates that stop in fallback, but the net above would exceed 8 loads"
        continue
      }
      puts "Clock fallback: buffer [$inst getName] serves only [lmap load $loads { $load getName }], taken out"
      ::clock_fallback_remove $inst
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# 3. A gate that stops in fallback and hangs from the top of a port branch, behind no copy (a gate moved whole, whose
# registers are all port registers), hangs from the chain of the branch's buffer of ungated port registers instead:
# the nets of that buffer's padding or its output. That padding runs in every active mode for those registers. On r36
# the buffer's output arrived about where the padding that step 1 took out brought the gate (2.224 ns at sign-off's
# slow corner, against 2.179 ns at stream 1's data and valid gate, whose enable comes from dec1_ready with 0.49 ns of
# setup slack, so that the gate cannot take its padding below it). On r44 the tree stage put 9 padding buffers in front
# of that buffer, against 5 on r43, and the gate hung from its output put stream 1's data registers about 0.45 ns after
# the mean of all clk_dec registers, against -0.30 to -0.09 ns before the edits. The port balance only adds padding, so
# it moved the other port registers after them, and on routed wires those lay up to 0.698 ns after the mean. The gate
# therefore hangs from the latest net of the chain that arrives no later than half a padding step after its own clock
# input did before the edits (::clock_fallback_targets), or from the earliest net if none does; the balance can pad
# it below the gate from there.
# {gate arrival}, and {net arrival} of each net of each chain, at the slow corner on the extracted wires: read before
# any edit, since the timer holds no parasitics for edited nets until they are estimated again.
proc ::clock_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "clock fallback: [$inst getName] has no output"
}

proc ::clock_fallback_chain {direct} {
  set nets [list [::clock_output_net $direct]]
  set net [[::clock_input $direct] getNet]
  while 1 {
    set nets [linsert $nets 0 $net]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![::clock_padding_cell $driver]} {
      break
    }
    set net [[::clock_input $driver] getNet]
  }
  return $nets
}

proc ::clock_fallback_targets {} {
  set ::clock_fallback_gate_arrivals [dict create]
  set ::clock_fallback_net_arrivals [dict create]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set direct [$::clock_block findInst clock_port_${name}_direct]
    if {$direct eq "NULL"} {
      continue
    }
    foreach net [::clock_fallback_chain $direct] {
      set pin [::clock_sta_pins [list [::clock_output_iterm [$net getFirstDriverInst]]]]
      dict set ::clock_fallback_net_arrivals [$net getName] [get_property $pin arrival_max_rise]
    }
    foreach inst [$::clock_block getInsts] {
      if {![::clock_fallback_gate $inst]} {
        continue
      }
      set clk [$inst findITerm CLK]
      if {[::clock_on_branch $clk $name] && ![llength [::clock_gate_chain $clk]]} {
        dict set ::clock_fallback_gate_arrivals [$inst getName] \
          [get_property [::clock_sta_pins [list $clk]] arrival_max_rise]
      }
    }
  }
}

proc ::clock_fallback_rehang {} {
  set moved 0
  set half [expr {[lindex $::clock_pad_step 0] / 2.0}]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set direct [$::clock_block findInst clock_port_${name}_direct]
    if {$direct eq "NULL"} {
      continue
    }
    set chain [::clock_fallback_chain $direct]
    foreach inst [$::clock_block getInsts] {
      if {![::clock_fallback_gate $inst]} {
        continue
      }
      set clk [$inst findITerm CLK]
      if {![::clock_on_branch $clk $name] || [llength [::clock_gate_chain $clk]]} {
        continue
      }
      if {![dict exists $::clock_fallback_gate_arrivals [$inst getName]]} {
        error "clock fallback: no arrival read for [$inst getName] before the edits"
      }
      set target [dict get $::clock_fallback_gate_arrivals [$inst getName]]
      set host [lindex $chain 0]
      foreach net $chain {
        if {![dict exists $::clock_fallback_net_arrivals [$net getName]]} {
          error "clock fallback: no arrival read for the net [$net getName] before the edits"
        }
        if {[dict get $::clock_fallback_net_arrivals [$net getName]] <= $target + $half} {
          set host $net
        }
      }
      lappend ::clock_fallback_changed [[$clk getNet] getName] [$host getName]
      ::clock_move $clk $host
      puts [format "Clock fallback: %s hangs from %s of the chain of clock_port_%s_direct (%.3f ns, its clock input\
        %.3f ns before the edits)" [$inst getName] [$host getName] $name \
        [dict get $::clock_fallback_net_arrivals [$host getName]] $target]
      incr moved
    }
  }
  return $moved
}

# Runs on the routed database inside incremental global routing, which routes the changed nets again
proc ::clock_fallback_prepare {} {
  set ::clock_fallback_changed {}
  set ::clock_fallback_deleted {}
  set pads [::clock_fallback_unpad]
  set buffers [::clock_fallback_unbuffer]
  set moved [::clock_fallback_rehang]
  set kept {}
  foreach name [lsort -unique $::clock_fallback_changed] {
    if {[$::clock_block findNet $name] ne "NULL"} {
      lappend kept $name
    }
  }
  set ::clock_fallback_changed $kept
  puts "Clock fallback: $pads padding buffers and $buffers tree buffers taken out, $moved gates moved, [llength $kept]\
    nets changed, [llength $::clock_fallback_deleted] nets deleted"
}

# The port balance (::clock_balance_routed) puts each buffer in front of the clock input that ::clock_input names.
# While it runs here, a gate that stops in fallback names the one load below it instead, so that its padding stops
# with it. The balance itself walks no clock path upward, which is what ::clock_input also serves.
proc ::clock_fallback_balance {steps} {
  rename ::clock_input ::clock_input_plain
  proc ::clock_input {inst} {
    if {[::clock_fallback_gate $inst]} {
      set loads [::clock_loads [::clock_output_net $inst]]
      if {[llength $loads] != 1} {
        error "clock fallback: [$inst getName] drives [llength $loads] clock loads, so no padding can go below it"
      }
      return [lindex $loads 0]
    }
    ::clock_input_plain $inst
  }
  try {
    set added [::clock_balance_routed $steps]
  } finally {
    rename ::clock_input {}
    rename ::clock_input_plain ::clock_input
  }
  return $added
}

# CHECK
# Every buffer of the clock network, traced down through buffers to the first gates and registers: none may serve only
# gates that stop in fallback. Load cells count as nothing.
proc ::clock_fallback_faults {} {
  set faults {}
  set buffers 0
  foreach clock [all_clocks] {
    set port [$::clock_block findBTerm [get_full_name [get_property $clock sources]]]
    set queue [list [$port getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [::clock_loads $net] {
        set inst [$iterm getInst]
        if {[::clock_is_gate $inst]} {
          lappend queue [::clock_output_net $inst]
          continue
        }
        if {![::clock_is_buffer $inst] || [::clock_load_cell $inst]} {
          continue
        }
        incr buffers
        lappend queue [::clock_output_net $inst]
        set served {}
        set below [list [::clock_output_net $inst]]
        while {[llength $below]} {
          set here [lindex $below 0]
          set below [lrange $below 1 end]
          foreach load [::clock_loads $here] {
            set cell [$load getInst]
            if {[::clock_is_buffer $cell]} {
              if {![::clock_load_cell $cell]} {
                lappend below [::clock_output_net $cell]
              }
            } else {
              lappend served $cell
            }
          }
        }
        set stopped [llength $served]
        foreach cell $served {
          if {![::clock_fallback_gate $cell]} {
            set stopped 0
          }
        }
        if {$stopped} {
          lappend faults "[$inst getName] serves only gates that stop in fallback: [lmap cell $served { $cell getName }]"
        }
      }
    }
  }
  puts "Clock fallback check: $buffers clock buffers traced, [llength $faults] serve only gates that stop in fallback"
  return $faults
}

proc ::clock_fallback_check {} {
  set faults [::clock_fallback_faults]
  foreach fault $faults {
    puts "clock fallback check: $fault"
  }
  if {[llength $faults]} {
    error "clock fallback check: [llength $faults] faults"
  }
}
