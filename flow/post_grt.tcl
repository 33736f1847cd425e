# AFTER GLOBAL ROUTING
# Sourced inside a procedure by the flow, so shared names are global.

# ANTENNA DIODES AT THE SRAMS
# Repair after global routing buffers some nets at SRAM pins, and the new nets get their diodes here.
source $::env(PROJECT_DIR)/flow/sram_diodes.tcl
global_route -start_incremental
::bharani_sram_diodes grt_sram_diode
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_diodes.rpt
check_placement -verbose

# Buffers added by repair take their supply from the global connection rules, which only the final stage applies.
global_connect
