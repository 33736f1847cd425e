# SESSION
# Both corners as the CTS stage holds them, so that the netlist edits go through the same timing graph.
read_db $::env(SCAN_FOLLOW_ODB)
define_corners slow fast
foreach corner {slow fast} {
  set files $::env([string toupper $corner]_LIB_FILES)
  if {![llength $files]} {
    error "scan_follow: no Liberty files for the $corner corner"
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_sdc $::env(SCAN_FOLLOW_SDC)

# REORDER
source $::env(PROJECT_DIR)/flow/scan_follow_tree.tcl
if {[info exists ::env(SCAN_FOLLOW_BREAK)] && $::env(SCAN_FOLLOW_BREAK) ne ""} {
  source $::env(PROJECT_DIR)/tests/cases/scan_follow_break.tcl
}
# The flow picks each chain's ends by clock arrival, which needs the tree's timing; here each chain keeps the ends
# that the database already has, so that the reorder itself is what is checked.
set ends {}
dict for {index chain} [::scan_follow_trace] {
  set flops [dict get $chain flops]
  dict set ends $index [list [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
::scan_follow_tree $ends

# DATABASE AND NETLIST
# Physical-only cells are left out of the netlist, since they carry no logic.
set out $::env(SCAN_FOLLOW_OUT)
file mkdir $out
write_db $out/scan_follow.odb
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/scan_follow.v
