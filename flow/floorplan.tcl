# TEST ENABLE OF INFERRED GATES
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  $pin disconnect
  $pin connect $scan_enable
  incr moved
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Moved the test enable of $moved inferred clock gates to scan_en"

source $::env(PROJECT_DIR)/flow/scan_free.tcl
