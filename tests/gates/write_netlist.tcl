# NETLIST FROM A DATABASE
# Physical-only cells (fill, tap, decap) are left out, since they carry no logic.
read_db $::env(SCAN_ODB)
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
