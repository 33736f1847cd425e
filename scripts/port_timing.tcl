set corner $::env(PORTS_CORNER)
set mode   $::env(PORTS_MODE)
set views  $::env(PORTS_VIEWS)
set report $::env(PORTS_REPORT)
set derate [expr {[info exists ::env(PORTS_DERATE)] ? $::env(PORTS_DERATE) : "func"}]
set design bharani
set start  [clock seconds]

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "ports: $path is missing or empty"
  }
  return $path
}

set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corner $corner]} {
  error "ports: PORTS_CORNER is $corner, not one of [dict keys $cell_corner]"
}
if {$mode ni {func shift capture}} {
  error "ports: PORTS_MODE is $mode, not func, shift or capture"
}
if {$derate ni {func none}} {
  error "ports: PORTS_DERATE is $derate, not func or none"
}

# GRID
# Input slews and output loads are taken in pairs, each pair at every clock slew.
set slews       $::env(PORTS_SLEWS)
set loads       $::env(PORTS_LOADS)
set clock_slews $::env(PORTS_CLOCK_SLEWS)
if {[llength $slews] != [llength $loads] || ![llength $slews] || ![llength $clock_slews]} {
  error "ports: PORTS_SLEWS ($slews) and PORTS_LOADS ($loads) must pair up, and PORTS_CLOCK_SLEWS ($clock_slews) must not be empty"
}
set points {}
foreach slew $slews load $loads {
  foreach clock_slew $clock_slews {
    lappend points [list $slew $load $clock_slew]
  }
}

# NETLIST AND LIBRARIES
set netlist [need $views/$design.v]
set stream [open $netlist]
set srams [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]]
close $stream
if {[llength $srams] == 0} {
  error "ports: $netlist instantiates no SRAM"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef [need $platform/lef/sg13g2_tech.lef]
read_lef [need $platform/lef/sg13g2_stdcell.lef]
read_liberty [need $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
foreach sram $srams {
  read_lef [need $sram_dir/lef/$sram.lef]
  read_liberty [need $sram_dir/lib/${sram}_[dict get $sram_corner $corner].lib]
}
read_verilog $netlist
link_design $design

# CONSTRAINTS
# From the mode's SDC the clocks, case analysis, output loads, false paths and derates (unless PORTS_DERATE is none)
# are kept. Port delays, driving cells and uncertainty are left out, because a model arc counts from the clock pin
# with an ideal input edge and carries no uncertainty. The path delay bounds are left out too, because they replace
# the clock-relative requirement that a model arc stands for. Ports that such a bound starts or ends at keep their
# arcs, but their registers are no port registers of the clock-tree figures.
set stream [open [need $views/sdc/$mode.sdc]]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {create_clock set_propagated_clock set_load set_case_analysis set_false_path set_timing_derate}
set left {current_design set_input_delay set_output_delay set_driving_cell set_clock_uncertainty set_max_delay set_min_delay}
set lines {}
set bounded {}
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command eq "" || [string match "#*" [string trim $line]]} continue
  if {$command in {set_max_delay set_min_delay}} {
    foreach {-> ports} [regexp -all -inline {\[get_ports \{?([^\]\}]+)\}?\]} $line] {
      lappend bounded {*}$ports
    }
  }
  if {$command in $left || ($command eq "set_timing_derate" && $derate eq "none")} continue
  if {$command ni $kept} {
    error "ports: $mode SDC command $command is neither kept nor left out: $line"
  }
  if {$command eq "set_load" && ![regexp {^\s*set_load -pin_load \S+ \[get_ports \{?[^\s\}]+\}?\]\s*$} $line]} {
    error "ports: set_load line not understood: $line"
  }
  if {$command eq "set_load"} continue
  lappend lines $line
}
if {[lsearch -regexp $lines {^\s*set_timing_derate}] < 0 && $derate eq "func"} {
  error "ports: the $mode SDC sets no derate"
}
file mkdir [file dirname $report]
set flat_sdc [file rootname $report].sdc
set stream [open $flat_sdc w]
puts $stream [join $lines "\n"]
close $stream
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Every pair of clocks is cut, so a port timed against one clock sees only that clock's registers.
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      set_false_path -from $from -to $to
    }
  }
}

# PARASITICS
read_spef [need $views/spef/${design}_$corner.spef]
report_parasitic_annotation

# PORTS
set clock_ports [lsort [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set stream [open $report w]
puts $stream "ports $design corner $corner mode $mode derate $derate"

# An input held by case analysis or left unconnected reads slack 0, not infinite, so it is listed apart and not
# timed.
set block [ord::get_db_block]
set constants {}
foreach line $lines {
  if {[regexp {^\s*set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]\s*$} $line -> ports]} {
    lappend constants {*}$ports
  }
}
set timed {}
foreach port $inputs {
  set port_name [get_full_name $port]
  set net [[$block findBTerm $port_name] getNet]
  if {$port_name in $constants} {
    puts $stream "input $port_name constant"
  } elseif {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $stream "input $port_name unconnected"
  } else {
    lappend timed $port
  }
}

# PIN CAPACITANCE
# The capacitance that a driver outside sees: the port net's pins and wire, at this corner's extraction.
foreach port [concat $inputs $clock_ports] {
  set port_name [get_full_name [get_ports $port]]
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    puts $stream "capacitance $port_name 0.000000"
    continue
  }
  sta::redirect_string_begin
  report_net -digits 6 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9]+\.[0-9]+)(?:-([0-9]+\.[0-9]+))?} $text -> low high]} {
    error "ports: no total capacitance in report_net of $port_name: $text"
  }
  puts $stream "capacitance $port_name [format %.6f [expr {$high eq "" ? $low : max($low, $high)}]]"
}

proc slacks {object check} {
  set values {}
  foreach edge {rise fall} {
    lappend values $edge [get_property $object slack_${check}_$edge]
  }
  return [join $values]
}

proc slews {object check} {
  set values {}
  foreach edge {rise fall} {
    lappend values $edge [format %.6f [get_property $object slew_${check}_$edge]]
  }
  return [join $values]
}

# PORT REGISTERS
# The registers and SRAMs that a clock-relative port path starts or ends at, in the functional mode. Their mean arrival, early
# and late, is the clock-tree figure of the model, since a chip balances its tree to the block's port registers and
# the port budgets count from there.
proc port_registers {clock inputs outputs bounded} {
  set registers {}
  foreach port $inputs {
    if {[get_full_name $port] in $bounded} continue
    foreach end [find_timing_paths -from $port -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end endpoint_clock_pin]
      if {$pin ne "NULL" && $pin ne ""} { dict set registers [get_full_name $pin] 1 }
    }
  }
  foreach port $outputs {
    if {[get_full_name $port] in $bounded} continue
    foreach end [find_timing_paths -from $clock -to $port -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end startpoint]
      if {![get_property $pin is_port]} { dict set registers [get_full_name $pin] 1 }
    }
  }
  return [dict keys $registers]
}

# PORT TIMING
# Each clock is timed in a pass of its own, with every data input and every output at 0 from that clock's edge. A
# port reached by the clock has finite slack in that pass, and none otherwise.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  puts $stream "clock $name period [format %.5f $period]"
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  set registers {}
  if {$mode eq "func"} {
    set registers [port_registers $clock $timed $outputs $bounded]
    puts $stream "registers $name [llength $registers]"
  }
  foreach point $points {
    lassign $point slew load clock_slew
    set_input_transition $slew $timed
    set_load -pin_load $load $outputs
    set_input_transition $clock_slew [get_ports $clock_ports]
    set at "slew $slew load $load clock_slew $clock_slew"
    foreach port $timed {
      set port_name [get_full_name $port]
      puts $stream "input $port_name $name setup slack [slacks $port max] $at"
      puts $stream "input $port_name $name hold slack [slacks $port min] $at"
    }
    foreach port $outputs {
      set port_name [get_full_name $port]
      puts $stream "output $port_name $name max slack [slacks $port max] transition [slews $port max] $at"
      puts $stream "output $port_name $name min slack [slacks $port min] transition [slews $port min] $at"
    }
    if {[llength $registers]} {
      set sums {max_rise 0 max_fall 0 min_rise 0 min_fall 0}
      foreach pin_name $registers {
        set pin [get_pins $pin_name]
        foreach key [dict keys $sums] {
          set arrival [get_property $pin arrival_$key]
          if {![string is double -strict $arrival]} {
            error "ports: $pin_name has no $key arrival of $name ($arrival)"
          }
          if {[string match *fall $key]} {
            set arrival [expr {$arrival - $period / 2.0}]
          }
          dict set sums $key [expr {[dict get $sums $key] + $arrival}]
        }
      }
      set count [llength $registers]
      puts $stream [format "tree %s late rise %.6f fall %.6f early rise %.6f fall %.6f %s" $name \
        [expr {[dict get $sums max_rise] / $count}] [expr {[dict get $sums max_fall] / $count}] \
        [expr {[dict get $sums min_rise] / $count}] [expr {[dict get $sums min_fall] / $count}] $at]
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
puts $stream "end [llength $timed] of [llength $inputs] inputs, [llength $outputs] outputs, [llength $points] points"
close $stream

puts "ports: $corner $mode done in [expr {[clock seconds] - $start}] s"
