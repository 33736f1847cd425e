source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK BY CLOCK
proc endpoint_slacks {clock corner delay} {
  set file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_endpoints.txt
  report_checks -path_delay $delay -to [get_clocks $clock] -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -format end > $file
  set channel [open $file]
  set slacks {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $channel
  return $slacks
}

foreach {corner delay} {slow max fast min} {
  foreach clock {clk_sym clk_dec clk_fab} {
    set slacks [endpoint_slacks $clock $corner $delay]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    set total 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts [format "SLACK %-4s %-4s %-8s worst %8s total %10.3f failing %6d of %6d" $corner $delay $clock $worst $total $failing [llength $slacks]]
  }
}

# WORST PATHS
# One path for each group: register to register by capture clock, then the asynchronous (reset) and bounded
# (crossing) groups.
foreach group {clk_sym clk_dec clk_fab asynchronous {path delay}} {
  puts "\nWORST PATH IN $group (slow)"
  report_checks -path_delay max -path_group $group -corner slow -fields {fanout cap slew} -digits 3
}
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
# A trial global route on the placed cells, with no clock tree yet; nothing is written back.
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
}
