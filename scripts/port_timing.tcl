set corner $::env(PORTS_CORNER)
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
if {$derate ni {func none}} {
  error "ports: PORTS_DERATE is $derate, not func or none"
}

# NETLIST AND LIBRARIES
# The SRAMs are the macros the netlist instantiates, each with its own LEF and this corner's Liberty, as the views
# load them.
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
# From the func SDC the clocks, case analysis, output loads, false paths and derates (unless PORTS_DERATE is none)
# are kept. Port delays, driving cells and uncertainty are left out, because the model arcs count from the clock
# pins with an ideal input edge and carry no uncertainty. The set_max_delay budgets are left out too, because they
# replace the clock-relative requirement that a model arc stands for.
set stream [open [need $views/sdc/func.sdc]]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {create_clock set_propagated_clock set_load set_case_analysis set_false_path set_timing_derate}
set left {current_design set_input_delay set_output_delay set_driving_cell set_clock_uncertainty set_max_delay}
set lines {}
set loads {}
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\s*(\w+)} $line] 1]
  if {$command eq "" || [string match "#*" [string trim $line]]} continue
  if {$command in $left || ($command eq "set_timing_derate" && $derate eq "none")} continue
  if {$command ni $kept} {
    error "ports: func SDC command $command is neither kept nor left out: $line"
  }
  if {$command eq "set_load" && ![regexp {^\s*set_load -pin_load (\S+) \[get_ports \{?([^\s\}]+)\}?\]\s*$} $line -> load port]} {
    error "ports: set_load line not understood: $line"
  }
  if {$command eq "set_load"} {
    dict set loads $port $load
  }
  lappend lines $line
}
if {[lsearch -regexp $lines {^\s*set_timing_derate}] < 0 && $derate eq "func"} {
  error "ports: the func SDC sets no derate"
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
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set stream [open $report w]
puts $stream "ports $design corner $corner derate $derate"

# An input held by case analysis or left unconnected reads slack 0, not infinite, so it is listed apart and not
# timed.
set block [ord::get_db_block]
set constants {}
foreach line $lines {
  if {[regexp {^\s*set_case_analysis \S+ \[get_ports \{?([^\s\}]+)\}?\]\s*$} $line -> port]} {
    lappend constants $port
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
# PORT TIMING
# Each clock is timed in a pass of its own, with every data input and every output at 0 from that clock's edge. A
# port reached by the clock has finite slack in that pass, and none otherwise.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  puts $stream "clock $name period [format %.5f $period]"
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $timed {
    set port_name [get_full_name $port]
    set slew [get_property $port slew_max]
    foreach {kind check} {setup max hold min} {
      set values {}
      foreach edge {rise fall} {
        lappend values $edge [get_property $port slack_${check}_$edge]
      }
      puts $stream "input $port_name $name $kind slack [join $values] slew [format %.5f $slew]"
    }
  }
  foreach port $outputs {
    set port_name [get_full_name $port]
    if {![dict exists $loads $port_name]} {
      error "ports: the func SDC sets no load on $port_name"
    }
    foreach check {max min} {
      set values {}
      foreach edge {rise fall} {
        lappend values $edge [get_property $port slack_${check}_$edge]
      }
      puts $stream "output $port_name $name $check slack [join $values] load [dict get $loads $port_name]"
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}
puts $stream "end [llength $timed] of [llength $inputs] inputs, [llength $outputs] outputs"
close $stream

puts "ports: $corner done in [expr {[clock seconds] - $start}] s"
