# FINAL SLACK BY CONSTRAINTS AND EXTRACTION
# The flow's metrics file (6_report.json) takes its slack before flow/final_timing.tcl runs, from the routed SDC and
# the nominal extraction read once for both corners. This session times the final database with one pair of
# constraints and extraction, so that three sessions split the difference between the metrics file and the hook:
#   SPLIT_SDC  = routed  the flow's routed SDC (6_1_fill.sdc), written at routing
#              = func    constraints/func.sdc and flow/scan_free.tcl, as flow/final_timing.tcl reads them
#   SPLIT_SPEF = nominal 6_final.spef for both corners
#              = scaled  6_final_slow.spef and 6_final_fast.spef, scaled as sign-off scales them
# A setting outside these, or a missing file, stops the session.
set results $::env(SPLIT_RESULTS)
set sdc_kind $::env(SPLIT_SDC)
set spef_kind $::env(SPLIT_SPEF)
if {$sdc_kind ni {routed func} || $spef_kind ni {nominal scaled}} {
  error "split: SPLIT_SDC must be routed or func and SPLIT_SPEF nominal or scaled, not $sdc_kind and $spef_kind"
}
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $results/6_final.odb
if {$sdc_kind eq "routed"} {
  read_sdc $results/6_1_fill.sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
  source $::env(PROJECT_DIR)/flow/scan_free.tcl
}
source $::env(PROJECT_DIR)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
if {$spef_kind eq "nominal"} {
  read_spef $results/6_final.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final_$corner.spef
  }
}
puts "SPLIT sdc=$sdc_kind spef=$spef_kind"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
# The path where the routed SDC and the func SDC differ most on r39: a decoder input into stream 1's reader, timed
# from the reference register of each SDC.
report_checks -path_delay min -to [get_pins {u_obuf/g_stream[1].u_stream/u_reader/valid$_DFFE_PN0P_/D}] -digits 3
