# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLAN
# TopMetal1 pairs stand every 1/24 of the die width, so that the taps at 1/6, 1/4, 1/2, 3/4 and 5/6 each sit on one.
# Each strap is 30 um wide because the drop along the five tap straps dominates the static drop. That keeps
# TopMetal1 at about 64% in any 200 um window (70% allowed) and under the 35 um plate size that needs slits.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set strap_width 30.0
set strap_spacing 4.0
set strap_pitch [expr {round($die_width / 24 * 200) / 200.0}]
set pair_offset [expr {($strap_width + $strap_spacing) / 2}]
set first_pair [expr {([$die xMin] - [$core xMin]) / double($dbu) + $strap_pitch}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.24 -offset 13.0
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$first_pair - $pair_offset}] -starts_with POWER -extend_to_boundary

# The rails reach TopMetal1 through stacks two cuts wide, to leave most of Metal2 to Metal5 under a strap free.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# CAPTURE SRAMS
# Turned, their Metal4 supply pins run east to west under the TopMetal1 straps, which reach them by stacked vias and
# keep Metal5 free for the antenna bits that cross the column.
define_pdn_grid -macro -name capture -cells RM_IHPSG13_1P_1024x32_c2_bm_bist -voltage_domains CORE -halo 1.0
add_pdn_connect -grid capture -layers {Metal4 TopMetal1}

# OUTPUT AND TRACE SRAMS
define_pdn_grid -macro -name upright -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid upright -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.24 -offset 13.0
add_pdn_connect -grid upright -layers {Metal4 Metal5}
add_pdn_connect -grid upright -layers {Metal5 TopMetal1}
