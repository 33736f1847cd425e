# SUPPLY TAPS
# The block's only supply pins: three taps on the north edge and two on the south, each a VDD and VSS pair at the
# end of one strap pair. pdngen puts a pin on every strap that reaches the die edge, so those are removed first.
proc add_tap {net x_centre y_low y_high} {
  set bterm [$net get1stBTerm]
  set pin [odb::dbBPin_create $bterm]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half [expr {$::strap_width / 2}]
  odb::dbBox_create $pin $layer [expr {round(($x_centre - $half) * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round(($x_centre + $half) * $dbu)}] [expr {round($y_high * $dbu)}]
  $pin setPlacementStatus FIRM
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set die_low [expr {[$die yMin] / double($dbu)}]
set die_high [expr {[$die yMax] / double($dbu)}]
set tap_depth 10.0
foreach {edge pair} {north 4 north 12 north 20 south 6 south 18} {
  set centre [expr {[$die xMin] / double($dbu) + $pair * $::strap_pitch}]
  if {$edge eq "north"} {
    set span [list [expr {$die_high - $tap_depth}] $die_high]
  } else {
    set span [list $die_low [expr {$die_low + $tap_depth}]]
  }
  add_tap $vdd [expr {$centre - $::pair_offset}] {*}$span
  add_tap $vss [expr {$centre + $::pair_offset}] {*}$span
}
