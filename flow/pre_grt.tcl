# BEFORE GLOBAL ROUTING
# Sourced inside a procedure by the flow, so shared names are global.

# ROUTING RESOURCES
# Metal2 and Metal3 carry the cells' pin access and most short nets. Reserving more of them for the detailed
# router moves long nets up to Metal4 and Metal5, which were 8% and 11% used at the global route of r11.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ANTENNA DIODES AT THE SRAMS
# The SRAM LEFs give no antenna area, so check_antennas cannot see the gate of an SRAM input, nor the gates that an
# SRAM output drives through a net that only a higher metal closes. A diode beside each such pin protects them.
proc ::bharani_sram_diodes {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "sg13g2_antennanp not found"
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend targets $sink
          }
        }
      }
      foreach target $targets {
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set diode [odb::dbInst_create $block $master "sram_diode_$count"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts "Placed $count antenna diodes at SRAM pins"
}

::bharani_sram_diodes
global_connect
detailed_placement
check_placement -verbose
