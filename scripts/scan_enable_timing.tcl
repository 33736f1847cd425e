set corner $::env(SCAN_ENABLE_CORNER)
set mode   $::env(SCAN_ENABLE_MODE)
set views  $::env(SCAN_ENABLE_VIEWS)
set report $::env(SCAN_ENABLE_REPORT)
set design bharani

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "scan_en: $path is missing or empty"
  }
  return $path
}

set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corner $corner] || $mode ni {shift capture}} {
  error "scan_en: corner $corner or mode $mode unknown"
}

# DESIGN
set netlist [need $views/$design.v]
set stream [open $netlist]
set srams [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]]
close $stream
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

# The mode's resolved SDC, loads before the SPEF
read_sdc [need $views/sdc/$mode.sdc]
set_propagated_clock [all_clocks]
read_spef [need $views/spef/${design}_$corner.spef]

# WORST PATH FROM scan_en TO EACH CLOCK
set stream [open $report w]
puts $stream "scan_en $design corner $corner mode $mode"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $side -group_path_count 1]
    if {[llength $ends] != 1} {
      error "scan_en: no $check path from scan_en to $name"
    }
    set end [lindex $ends 0]
    puts $stream [format "%s %s slack %.4f endpoint %s" $name $check [get_property $end slack] \
      [get_full_name [get_property $end endpoint]]]
  }
}
puts $stream "end"
close $stream
puts "scan_en: $corner $mode done"
