# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold misses that only routed parasitics show are repaired on a copy of the routed
# database (5_route_pre_eco.odb of this variant). Cells that were there before stay where they are, and only the
# nets whose pins changed lose their wiring and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc


set block [ord::get_db_block]
set spef_dir $::env(RESULTS_DIR)/eco_spef
file mkdir $spef_dir

# NAMES THAT THE PARASITICS READER TAKES FOR HIERARCHY
# The flow's gate cloning names its copy of a cell and the copy's output net after the original, with the original's
# slashes left plain: clone_1_u_obuf/g_stream[0].u_stream/u_writer/u_gate/u_icg and its clock net in r39. read_spef
# takes a plain slash as the hierarchy divider and found no module instance clone_1_u_obuf, so it left both out
# (360 of the 548 STA-1650 and STA-1648 warnings of r39's ECO log) and the stage timed the two nets on placement
# estimates. Such a cell or net of the top module, whose name begins with no module instance, takes its slashes
# escaped, as the clock-tree builder writes the names of its own cells.
proc ::eco_escape_name {name} {
  regsub -all {(^|[^\\])/} $name {\1\\/} name
  # A second pass takes slashes that follow each other.
  regsub -all {(^|[^\\])/} $name {\1\\/} name
  return $name
}
proc ::eco_plain_top_name {block name} {
  if {![regexp {^([^/]*[^\\/])/} $name -> first]} {
    return 0
  }
  expr {[$block findModInst $first] eq "NULL"}
}
set renamed 0
set top_module [$block getTopModule]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getModule] eq $top_module && [::eco_plain_top_name $block $name]} {
    set escaped [::eco_escape_name $name]
    if {![$inst rename $escaped]} {
      error "ECO: cell $name could not be renamed $escaped"
    }
    puts "ECO renamed cell $name to $escaped"
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[::eco_plain_top_name $block $name]} {
    set escaped [::eco_escape_name $name]
    if {![$net rename $escaped]} {
      error "ECO: net $name could not be renamed $escaped"
    }
    puts "ECO renamed net $name to $escaped"
    incr renamed
  }
}
puts "ECO renamed $renamed cells and nets"

source $::env(PROJECT_DIR)/flow/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/clock_fallback.tcl

# EXTRACTION
# The platform's rules are the kit's nominal set. The slow corner takes its capacitance scaled by 1.12 and the fast
# corner by 0.88, the spread of the kit's max and min rule sets, as the hand-off views do.
# Extraction rewrites every wire into ordered paths and drops the router's patches. The router reads such wiring back
# wrongly: turns into the extended ends at SRAM pins and ports became diagonal wires (DRT-1010, r15), and the other
# nets gave 812,756 violations (r16). Each wire is therefore copied before and put back after, so that routing and the
# written database keep the router's own wiring.
proc extract_corners {label} {
  global spef_dir
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend saved $net $copy
    }
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef_dir/${label}_slow.spef
  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $spef_dir/${label}_fast.spef
  # The factor carries over to the next extraction in the session: without this reset the second one came out 1.136
  # times heavier at both corners, and the stage read -0.580 ns of setup where the same wiring gives -0.078 ns.
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0

  foreach {net copy} $saved {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }

  # Every net gets placement estimates first, so that a net which the repair changes is estimated again from its
  # pins rather than from wire-load models (EST-0027); the extracted values then replace them on the others.
  estimate_parasitics -placement
  read_spef -corner slow $spef_dir/${label}_slow.spef
  read_spef -corner fast $spef_dir/${label}_fast.spef
  puts "ECO read extraction ${label}_slow ${label}_fast"
}

proc report_eco {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "ECO $label slew violators [sta::max_slew_violation_count],\
    capacitance violators [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 2 -digits 3
}

extract_corners before

# CONSTRAINTS ON THE EXTRACTED WIRES
# The SDC is read again only now, so that at_mean_arrival chooses the register that each input delay counts from on
# the extracted wires of both corners. Read before the extraction, as in r35, it chose on wires without parasitics:
# its clk_dec register, u_mbist/u_portb/check1, then lay 0.389 ns after the slow corner's own choice on the extracted
# wires, and the dec0_ready and dec1_ready minimum delays moved by that much (flow/input_reference.tcl).
set ::clock_tree_built 1
set start [clock seconds]
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_DIR)/flow/input_reference.tcl
set ::eco_references [::eco_reference_pins {clk_sym clk_dec clk_fab}]
dict for {clock pin} $::eco_references {
  puts "ECO input reference: $clock from [sta::get_full_name $pin]"
}
source $::env(PROJECT_DIR)/flow/scan_free.tcl
set_propagated_clock [all_clocks]
puts "ECO constraints read in [expr {[clock seconds] - $start}] seconds"

# SCAN INPUTS IN THE TEST MODES
# The functional SDC times the scan inputs against clk_fab. The shift and capture modes time scan_in[0] to
# scan_in[5] against the mean arrival of clk_sym and scan_in[6] against that of clk_dec, and the first register of a
# chain can be clocked later than that mean: scan_in[3] missed hold by 0.292 ns at the slow corner in both test modes
# of r18. The minimum input delays of those modes are added here, so that hold repair sees them; their setup is not
# timed in this stage.
set sym [at_mean_arrival clk_sym]
set_input_delay {*}$sym -min 0.0 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set dec [at_mean_arrival clk_dec]
set_input_delay {*}$dec -min 0.0 -add_delay [get_ports {scan_in[6]}]

report_eco before

# PINS BEFORE THE EDITS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# EDITS INSIDE INCREMENTAL GLOBAL ROUTING
# Every cell is added or resized inside the bracket, so that global routing sees each new and changed net and gives
# it guides. Its layer adjustments are those of the flow's global routing: without them, changed nets got routes over
# the Metal5 supply straps that detailed routing could not keep off them (r16).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
remove_fillers
global_route -start_incremental

# STREAM 1'S SUBTREE IN FALLBACK
# Padding and tree buffers that serve only gates that stop in fallback come out (flow/clock_fallback.tcl). The edits
# are made on the database inside the bracket, so that global routing sees the changed nets: made before it, with the
# nets' wiring taken off, incremental routing left three of them without routes in the first trial of r37. Edits on the
# database alone stop the next repair command (EST-0104), so every net is estimated again, and the extracted
# parasitics are read again without the changed nets, which keep placement estimates until they are routed.
# Port registers late on the extracted wires, read before the edits below (UNGATED PORT REGISTERS FAR FROM THEIR
# BUFFER)
proc ::eco_late_port_registers {limit} {
  set ::clock_register_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set ::clock_register_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin lib_pin_name]
  }
  set late [dict create]
  foreach clock [all_clocks] {
    set mean [::clock_mean [::clock_all_pins [get_full_name $clock]] arrival_max_rise]
    foreach name [dict keys [::clock_port_registers $clock]] {
      if {[::clock_is_gate [$::clock_block findInst $name]]} {
        continue
      }
      set offset [expr {[get_property [::clock_sta_pins [list [::clock_register_iterm $name]]] arrival_max_rise] - $mean}]
      if {$offset > $limit} {
        dict set late $name $offset
        puts [format "ECO direct split: %s port register %s lies %+.3f ns from the mean of all its registers" \
          [get_full_name $clock] $name $offset]
      }
    }
  }
  return $late
}
set ::eco_late_ports [::eco_late_port_registers 0.4]
::clock_fallback_targets
::clock_fallback_prepare

# UNGATED PORT REGISTERS FAR FROM THEIR BUFFER
# The clock-tree stage puts the buffer of a clock's ungated port registers (clock_port_<clock>_direct) at the centre of
# those registers. On clk_dec they are the two stream readers' valid registers, on either side of the output buffers'
# SRAMs u_obuf_s0_b1 and u_obuf_s1_b0. In r44 the buffer stood beside stream 1's register, and the clock path to
# stream 0's ran about 430 um across those SRAMs: on this stage's extraction, before any edit, that register lay
# 0.515 ns after the mean of all clk_dec registers, over the 0.5 ns bound, and padding, which only delays, could not
# bring it back. After the port balance the readers' other port registers lay up to 0.698 ns after the mean on routed
# wires. A port register that lies more than 0.4 ns after the mean before the edits, which leaves the balance less than
# 0.1 ns for the routing of its padding (up to 0.17 ns in r44), and whose clock path below that buffer runs further
# than the leaf span (cell to cell), gets a buffer of its own, clocked from the clock input net of the branch's nearest gate that sits behind no other gate: that
# net is ungated and already near the register. The buffer drives the cell of the old path nearest the register, and
# tree buffers left without loads come out. Its name ends in _direct, so that the port balance pads it as one of its
# points. Gates that stop in fallback give no clock input, and neither does a net below the buffer being left.
proc ::eco_buffered_sinks {net} {
  set sinks {}
  foreach iterm [::clock_loads $net] {
    set inst [$iterm getInst]
    if {[::clock_is_gate $inst]} {
      continue
    }
    if {[::clock_is_buffer $inst]} {
      set out [::clock_output_net $inst]
      if {$out ne "NULL"} {
        lappend sinks {*}[::eco_buffered_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc ::eco_distance {a b} {
  lassign [::clock_point $a] ax ay
  lassign [::clock_point $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc ::eco_split_far_direct {span near} {
  set made 0
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set direct [$::clock_block findInst clock_port_${name}_direct]
    if {$direct eq "NULL"} {
      continue
    }
    set below [dict create]
    set queue [list [::clock_output_net $direct]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      dict set below [$net getName] 1
      foreach iterm [::clock_loads $net] {
        set load [$iterm getInst]
        if {[::clock_is_buffer $load] && [::clock_output_net $load] ne "NULL"} {
          lappend queue [::clock_output_net $load]
        }
      }
    }
    set hosts {}
    foreach inst [$::clock_block getInsts] {
      if {![::clock_is_gate $inst] || [::clock_fallback_gate $inst]} {
        continue
      }
      set clk [$inst findITerm CLK]
      if {[$clk getNet] eq "NULL" || [dict exists $below [[$clk getNet] getName]]} {
        continue
      }
      if {[::clock_on_branch $clk $name] && ![llength [::clock_gate_chain $clk]]} {
        lappend hosts $inst
      }
    }
    foreach sink [::eco_buffered_sinks [::clock_output_net $direct]] {
      set register [$sink getInst]
      if {![dict exists $::eco_late_ports [$register getName]]} {
        continue
      }
      # the path up to the buffer, and its length from cell to cell
      set path [list $register]
      set length 0.0
      set net [$sink getNet]
      while 1 {
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [regexp {^eco_clock_port_.*_direct$} [$driver getName]]} {
          # moved with a register before it
          set length -1.0
          break
        }
        if {$driver eq "NULL" || ![::clock_is_buffer $driver]} {
          error "ECO direct split: the clock path of [$register getName] leaves the buffers below [$direct getName]"
        }
        set length [expr {$length + [::eco_distance [lindex $path end] $driver]}]
        if {[$driver getName] eq [$direct getName]} {
          break
        }
        lappend path $driver
        set net [[::clock_input $driver] getNet]
      }
      if {$length <= $span} {
        continue
      }
      set moved $register
      foreach inst [lrange $path 1 end] {
        if {[::eco_distance $inst $register] > $near} {
          break
        }
        set moved $inst
      }
      set host ""
      set best inf
      foreach gate $hosts {
        set loads [llength [::clock_loads [[$gate findITerm CLK] getNet]]]
        set distance [::eco_distance $gate $register]
        if {$loads < 8 && $distance < $best} {
          set best $distance
          set host $gate
        }
      }
      if {$host eq ""} {
        error "ECO direct split: no gate of the $name branch can clock [$register getName]"
      }
      set host_net [[$host findITerm CLK] getNet]
      set buffer_name eco_clock_port_${name}_[incr made]_direct
      set buffer [odb::dbInst_create $::clock_block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
      if {$buffer eq "NULL"} {
        error "ECO direct split: could not create $buffer_name"
      }
      set out [odb::dbNet_create $::clock_block ${buffer_name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $host_net
      [$buffer findITerm X] connect $out
      ::clock_place $buffer [::clock_point $moved]
      lappend ::clock_fallback_changed [$host_net getName]
      set input [expr {$moved eq $register ? $sink : [::clock_input $moved]}]
      set old [$input getNet]
      ::clock_move $input $out
      # tree buffers above that serve nothing now
      set removed 0
      while {![llength [lmap iterm [::clock_loads $old] { if {[::clock_load_cell [$iterm getInst]]} continue; set iterm }]]} {
        set driver [$old getFirstDriverInst]
        if {$driver eq "NULL" || ![::clock_is_buffer $driver] || [string match *_direct [$driver getName]]} {
          break
        }
        set above [[::clock_input $driver] getNet]
        ::clock_fallback_clear $old
        lappend ::clock_fallback_deleted [$old getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
        set old $above
      }
      lappend ::clock_fallback_changed [$old getName]
      puts [format "ECO direct split: %s's clock path ran %.0f um below %s; %s now clocks %s from the clock input of\
        %s (%.0f um away), and %d tree buffers came out" [$register getName] $length [$direct getName] $buffer_name \
        [$moved getName] [$host getName] $best $removed]
    }
  }
  set ::clock_fallback_changed [lsort -unique $::clock_fallback_changed]
  return $made
}
puts "ECO direct split: [::eco_split_far_direct $::clock_leaf_span $::clock_group_span] buffers added"
estimate_parasitics -placement
set file [open $spef_dir/fallback_nets.txt w]
puts $file [join [concat $::clock_fallback_changed $::clock_fallback_deleted] "\n"]
close $file
foreach corner {slow fast} {
  exec python3 $::env(PROJECT_DIR)/scripts/spef_without_nets.py $spef_dir/before_$corner.spef \
    $spef_dir/before_${corner}_kept.spef $spef_dir/fallback_nets.txt
  read_spef -corner $corner $spef_dir/before_${corner}_kept.spef
  puts "ECO read extraction before_${corner}_kept"
}

# Far register clock pins first, so that the repair below times the new clock buffers. The 150 ps limit at typical
# lies between 0.21 and 0.26 ns at the slow corner, depending on the net: on r18 the 37 failing pins were above 0.255 ns there, and after the ECO of r23 five phase
# detector registers at 0.215 ns failed at 153 ps. The target is 140 ps, so registers get a buffer from 0.18 ns.
# Port registers get one only from 0.23 ns, because a buffer moves their clock by about 0.2 ns against the port skew
# budget: with 0.17 ns for every register, r22 buffered the clk_sym port register in_valid (0.220 ns, passing at
# typical), which then lay 0.622 ns from the port registers' mean (at most 0.5).
# One pass only. A leaf net that loses sinks to a new buffer is timed on placement estimates from then on, and these
# read its remaining pins slower than its routed wire does: in r24 a second pass read in_valid, on such a net, above
# 0.25 ns and gave it a buffer of its own, and sign-off then read the clk_sym port skew at 0.610 ns. No pin over
# the limit is left out of the first pass: each one is taken into a cluster there.
# Port branches first, on extracted wires. The east block's SRAMs make the wires between the clk_dec port, the tree's
# root and the output buffers' readers detour: r31's extraction read them about 2.5 times heavier than the
# placement estimates that balanced the branches in the clock-tree stage.
# Below a gate that stops in fallback, the padding goes under the gate (flow/clock_fallback.tcl).
set start [clock seconds]
::clock_fallback_balance $::clock_pad_step
puts "ECO port branch balance took [expr {[clock seconds] - $start}] seconds"

# HOLD BELOW THE NEW PADDING
# The padding buffers just inserted are timed on placement estimates until they are routed, and legalization spreads
# each stack of them. In r34 the stream 1 reader register data[3], nine buffers below the padding, read +0.100 ns of
# hold after the repair below and +0.001 ns once routed and extracted, at this stage and at sign-off alike. Each
# register below new padding therefore gets 15 ps of hold uncertainty for each buffer above it, on top of the SDC's
# 0.05 ns, so that hold repair leaves it that much more. The stage writes no constraint, so this acts only here.
# An uncertainty on a pin replaces its clock's for both checks, and a pin given only -hold was timed with no setup
# uncertainty at all: in r38 the stream 1 reader register fifo_count[1], below four new padding buffers, read +0.249 ns
# of setup here and +0.009 ns at sign-off, 0.240 ns apart, clk_dec's setup uncertainty. Hold repair, held back only
# by that setup, had put two delay cells (1.38 ns at the slow corner) on its path from dec1_ready. Each such pin
# therefore gets its clock's setup uncertainty back, read from the constraints that the session holds.

# {clock setup}: each clock's setup uncertainty in the session's constraints; an error if a clock has none.
proc ::eco_setup_uncertainties {} {
  set file [file join $::env(RESULTS_DIR) eco_constraints.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found [dict create]
  foreach line [split $text \n] {
    # A line without -setup or -hold sets both.
    if {[regexp {^set_clock_uncertainty (-setup |-hold )?([0-9.eE+-]+) (?:\[get_clocks \{?)?([A-Za-z0-9_]+)\}?\]?$} $line \
           -> side value clock] && $side ne "-hold "} {
      dict set found $clock $value
    }
  }
  foreach clock [lmap object [all_clocks] { get_name $object }] {
    if {![dict exists $found $clock]} {
      error "ECO uncertainty: no setup uncertainty for $clock in the session's constraints ($file)"
    }
  }
  return $found
}

proc ::eco_padding_hold_uncertainty {per_buffer base} {
  set setup [::eco_setup_uncertainties]
  set block [ord::get_db_block]
  set above [dict create]
  set objects [dict create]
  set clocks [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)eco_clock_pad_} [$inst getName]]} {
      continue
    }
    # The padding's name carries its clock (eco_clock_pad_<clock>).
    set clock ""
    dict for {name value} $setup {
      if {[regexp "(^|/)eco_clock_pad_${name}\\d*\$" [$inst getName]]} {
        set clock $name
      }
    }
    if {$clock eq ""} {
      error "ECO uncertainty: no clock in the padding buffer's name [$inst getName]"
    }
    foreach iterm [::clock_sinks_below [::clock_output_net $inst]] {
      dict incr above [$iterm getId]
      dict set objects [$iterm getId] $iterm
      dict set clocks [$iterm getId] $clock
    }
  }
  set groups [dict create]
  dict for {id count} $above {
    dict lappend groups [list $count [dict get $clocks $id]] [dict get $objects $id]
  }
  dict for {key iterms} $groups {
    lassign $key count clock
    set pins [::clock_sta_pins $iterms]
    set_clock_uncertainty -hold [expr {$base + $per_buffer * $count}] $pins
    set_clock_uncertainty -setup [dict get $setup $clock] $pins
    puts [format "ECO hold uncertainty: %d %s registers below %d new padding buffers at %.3f ns (setup %.4f ns)" \
      [llength $iterms] $clock $count [expr {$base + $per_buffer * $count}] [dict get $setup $clock]]
  }
}
set start [clock seconds]
::eco_padding_hold_uncertainty 0.015 0.05
puts "ECO hold uncertainty took [expr {[clock seconds] - $start}] seconds"

source $::env(PROJECT_DIR)/flow/clock_slew.tcl
::bharani_buffer_far_clock_pins 0.18 0.23 60

# Slew and capacitance, then setup, then hold, each on the extracted wires of the nets that it has not touched.
# Setup repair removes no buffer here: while incremental global routing is open, a removed buffer joins the global
# routes of its two nets, and routes read back from the guides of a routed database do not end at the buffer's pins
# (GRT-0703, r16).
# Sign-off counts antenna diodes as capacitance and not as fanout, while the timer here counts them as fanout. The
# routing stage's antenna repair put up to 16 diodes on a net, and in r34 design repair split 21 such nets whose own
# loads were within the kit's limit of 8 with sg13g2_buf_1 fanout buffers: one of them, on the symbol slicer's
# d_re_booth[4], took 0.86 ns on a phase detector path, which went from +0.124 to -0.114 ns of setup. Those nets are
# kept out of design repair; a net over the limit by its own loads is repaired as before.
set diode_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
  }
  if {$loads > 8 && $loads - $diodes <= 8} {
    $net setDoNotTouch 1
    lappend diode_nets $net
  }
}
puts "ECO fanout: [llength $diode_nets] nets over the limit of 8 only by antenna diodes, kept out of design repair"
repair_design_helper
foreach net $diode_nets {
  $net setDoNotTouch 0
}
source $::env(PROJECT_DIR)/flow/macro_pins.tcl
::bharani_repair_macro_pins

# CELLS OVER THEIR CAPACITANCE LIMIT
# Design repair leaves some drivers over their limit on routed wires that detour round the SRAMs: in r31 the hold
# delay cell hold27242 on the clk_dec reset synchronizer's output drove 0.362 pF against 0.300, on a net of 434 um
# between its pins. Each standard cell still over its limit gets a strong buffer beside it for all its loads.
proc ::eco_capacitance_violators {} {
  with_output_to_variable report report_check_types -max_capacitance -violators -digits 3
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[sta::max_capacitance_violation_count] > 0 && [llength $pins] == 0} {
    error "ECO: [sta::max_capacitance_violation_count] capacitance violators, none read from the report"
  }
  return $pins
}
set buffered 0
foreach name [::eco_capacitance_violators] {
  # A port's own limit is its driving cell's, which the ECO cannot change.
  set slash [string last / $name]
  if {$slash < 0} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "ECO capacitance: no port or pin for the violator $name"
    }
    puts "ECO capacitance: port $name over its driving cell's limit, left as it is"
    continue
  }
  # The report prints names without the database's escapes before brackets.
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "ECO capacitance: no cell for the violator $name"
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    continue
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [::clock_sta_pins $loads] -location [::clock_point $inst] \
    -buffer_name eco_cap_buf -net_name eco_cap_net
  puts "ECO capacitance: $name drove [llength $loads] loads over its limit and got a buffer"
  incr buffered
}
puts "ECO capacitance: $buffered drivers buffered"
# New nets are timed on placement estimates until they are routed. In r23 a fanout buffer of repair_design met setup
# on them and missed by 0.096 ns once routed, so setup is repaired here with 0.1 ns in hand.
set ::env(SETUP_SLACK_MARGIN) 0.1
set start [clock seconds]
::eco_input_reference $::eco_references [list \
  clk_sym {ant_valid ant_pilot ant0_i[*] ant0_q[*] ant1_i[*] ant1_q[*]} 0.0 4.3 \
  clk_dec {dec0_ready dec1_ready} 0.0 4.8 \
  clk_fab {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] bist_start} 0.0 10.0]
puts "ECO input reference took [expr {[clock seconds] - $start}] seconds"
# The test modes' scan-input minimum delays above count from the same reference registers, so they move with them.
set shift [dict get $::eco_reference_shifts clk_sym]
set_input_delay -clock clk_sym -reference_pin [dict get $::eco_references clk_sym] -min [expr {0.0 - [lindex $shift 0]}] \
  -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set shift [dict get $::eco_reference_shifts clk_dec]
set_input_delay -clock clk_dec -reference_pin [dict get $::eco_references clk_dec] -min [expr {0.0 - [lindex $shift 0]}] \
  -add_delay [get_ports {scan_in[6]}]
repair_timing_helper -setup -skip_buffer_removal
repair_timing_helper -hold

# ANTENNA DIODES AT THE SRAMS
# Nets that the repairs above split at an SRAM pin get their diodes (flow/sram_diodes.tcl).
source $::env(PROJECT_DIR)/flow/sram_diodes.tcl
::bharani_sram_diodes eco_pin_diode

# LEGALISATION AND ROUTING OF THE CHANGES
# Runs at the end of each bracket of incremental global routing; cells_before and pins_before are taken before the
# bracket opens. Returns the router's last violation report.
proc ::eco_place_and_route {cells_before pins_before label} {
  set block [ord::get_db_block]
  # Cells that were there before are locked, so that legalisation moves only new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF CHANGED NETS
  # A net is routed again when it is new, when its pins changed, or when one of its cells is new, resized or moved.
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {!([dict exists $cells_before $name] && [dict get $cells_before $name] eq $now)} {
      dict set changed_cells $name 1
    }
  }
  set touched {}
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set changed [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {!$changed} {
      continue
    }
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO cells new, resized or moved: [dict size $changed_cells]; nets changed: [llength $touched];\
    wires destroyed: $destroyed"
  set file [open $::env(REPORTS_DIR)/5_route_${label}_nets.txt w]
  puts $file [join $touched "\n"]
  close $file
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${label}.rpt

  # DETAILED ROUTING
  # With the flow's own arguments and antenna rounds. The router keeps the wiring of every net that has it for its
  # first three iterations and routes the others from their guides. From the fourth on it also reroutes kept wiring
  # where a violation lies, so the count of violations falls only from then on.
  set wires_before [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires_before [$net getName] [list [$wire length] [$wire count]]
    }
  }

  set drc_report $::env(REPORTS_DIR)/5_route_${label}_drc.rpt
  set route_args [list -output_drc $drc_report]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 -drc_report_iter_step 5
  log_cmd detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr rounds
  }

  set rerouted 0
  dict for {name before} $wires_before {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || $before ne [list [$wire length] [$wire count]]} {
      incr rerouted
    }
  }
  puts "ECO kept wiring changed by the router: $rerouted nets; antenna rounds: $rounds"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return $drc_report
}

set drc_report [::eco_place_and_route $cells_before $pins_before eco]
orfs_write_db $::env(RESULTS_DIR)/5_route_eco_first.odb
extract_corners after
report_eco after

# SRAM OUTPUTS ON ROUTED WIRES
# The pin repair above holds the SRAM outputs to 59.5 fF on the estimates of unrouted nets, but detailed routing can
# still lengthen an output's net: in the third trial of r37 the router rerouted B_DOUT[9] of u_obuf_s0_b1, which then
# read 68 fF here and 68.23 fF at sign-off, over the SRAMs' limit of 64 fF. An output still over 59.5 fF on the
# stage's own extraction gets its buffer now, in a second bracket of incremental global routing, and the changed nets
# are routed again.
# The same bracket buffers each SRAM input whose routed wiring reaches a metal ratio of 100 before a diode or driver
# joins it (scripts/sram_pin_join.py, half the kit's limit since the SRAM's own wire is not counted; sram_diodes.tcl).
# The stage stops if the second bracket's database still has such a pin.
set sram_pins [::bharani_macro_pin_violators]
puts "ECO SRAM pins over 93% of their limits on routed wires: [llength $sram_pins] [lmap pin $sram_pins { get_full_name $pin }]"
set join_pins [::bharani_sram_join_violators $::env(RESULTS_DIR)/5_route_eco_first.odb 100]
if {[llength $sram_pins] || [llength $join_pins]} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  remove_fillers
  global_route -start_incremental
  # Without a fresh estimate here, the first insert_buffer of this bracket stopped with EST-0104 in r38's first
  # ECO run. The first bracket estimates every net after its clock edits and reads the extracted parasitics again,
  # and so does this one.
  estimate_parasitics -placement
  read_spef -corner slow $spef_dir/after_slow.spef
  read_spef -corner fast $spef_dir/after_fast.spef
  puts "ECO read extraction after_slow after_fast"
  ::bharani_repair_macro_pins eco_sram_routed
  ::bharani_buffer_sram_joins $join_pins eco_sram_join
  ::bharani_sram_diodes eco_routed_pin_diode
  set drc_report [::eco_place_and_route $cells_before $pins_before sram]
  orfs_write_db $::env(RESULTS_DIR)/5_route_eco_second.odb
  set join_pins [::bharani_sram_join_violators $::env(RESULTS_DIR)/5_route_eco_second.odb 100]
  if {[llength $join_pins]} {
    error "ECO: SRAM pins still joined high after their buffers: $join_pins"
  }
  extract_corners after
  report_eco after
  set sram_pins [::bharani_macro_pin_violators]
  if {[llength $sram_pins]} {
    error "ECO: SRAM pins still over 93% of their limits after their repair on routed wires: [lmap pin $sram_pins { get_full_name $pin }]"
  }
}

# CLOCK TREE CHECK ON EXTRACTED WIRES
# The clock-tree stage's check, on the routed database with the extracted parasitics just read, and with the
# specification's port skew limits.
::clock_tree_check {clk_sym 0.5 clk_dec 0.5 clk_fab 0.6} loaded
::clock_fallback_check

# ROUTING CHECK
# Every signal net with pins on two or more cells or ports must have wiring and parasitics, and the router's last
# report must hold no violation. A missing report fails the check.
proc check_routing {drc_report spef} {
  set block [ord::get_db_block]
  set unrouted {}
  set wired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
      continue
    }
    set ends [dict create]
    foreach iterm [$net getITerms] {
      dict set ends [[$iterm getInst] getName] 1
    }
    foreach bterm [$net getBTerms] {
      dict set ends port/[$bterm getName] 1
    }
    if {[dict size $ends] >= 2} {
      lappend unrouted [$net getName]
    }
  }

  set violations 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file

  set extracted 0
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      incr extracted
    }
  }
  close $file

  puts "ECO routing check: [llength $unrouted] nets without wiring, $violations router violations,\
    $wired nets wired and $extracted extracted"
  if {[llength $unrouted] > 0} {
    puts "ECO nets without wiring: [lrange $unrouted 0 19]"
  }
  return [expr {[llength $unrouted] == 0 && $violations == 0 && $extracted >= $wired}]
}

if {![check_routing $drc_report $spef_dir/after_slow.spef]} {
  orfs_write_db $::env(RESULTS_DIR)/5_route_eco_failed.odb
  error "ECO routing check failed"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The stage changes no constraint, so the routed database's SDC goes on unchanged. Written from this session, it
# carried the test modes' scan-input delays, and the final report's timer crashed on them (signal 11 in
# enqueueRefPinInputDelays).
file copy -force $::env(RESULTS_DIR)/5_route_pre_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
