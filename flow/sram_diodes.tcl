# ANTENNA DIODES AT THE SRAMS
# The gate of an SRAM input and the wire inside the SRAM count against the antenna limit of the net outside, and a
# gate that an SRAM output drives is joined to the output's driver only by the metal that reaches the pin. The GDS
# check counts both, while check_antennas and repair_antennas leave such nets over the limit. So every SRAM input and
# every gate on an SRAM output's net gets a diode on its own net, placed at the pin and legalised beside it (outside
# the SRAM's halo of 40 um for an SRAM pin). Repair that splits such a net leaves the diode on the far side, so each
# stage that changes nets calls this again before routing.
proc ::bharani_sram_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend targets $sink
          }
        }
      }
    }
  }
  return $targets
}

proc ::bharani_iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin is paired with a diode of its own net, nearest pairs first, and a pin left without one within reach gets a
# new diode. prefix names the new diodes, and each call in a session needs one of its own. reach is in um: the first
# legalisation moved the diodes of crowded SRAM edges up to 59 um from their pins on the placed database of r45.
proc ::bharani_sram_diodes {prefix {reach 150}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "sg13g2_antennanp not found"
  }
  set limit [expr {$reach * $dbu}]
  set by_net [dict create]
  foreach target [::bharani_sram_diode_targets] {
    dict lappend by_net [[$target getNet] getId] $target
  }

  set pins 0
  set count 0
  set farthest 0
  dict for {id targets} $by_net {
    set net [[lindex $targets 0] getNet]
    set pairs {}
    foreach target $targets {
      lassign [::bharani_iterm_centre $target] x y
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          continue
        }
        lassign [::bharani_iterm_centre $iterm] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $limit} {
          lappend pairs [list $distance $target $iterm]
        }
      }
    }
    set paired [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance target iterm
      if {[dict exists $paired $target] || [dict exists $paired $iterm]} {
        continue
      }
      dict set paired $target 1
      dict set paired $iterm 1
      set farthest [expr {max($farthest, $distance)}]
    }
    foreach target $targets {
      incr pins
      if {[dict exists $paired $target]} {
        continue
      }
      lassign [::bharani_iterm_centre $target] x y
      set diode [odb::dbInst_create $block $master "${prefix}_$count"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      puts "SRAM diode ${prefix}_$count: [[$target getInst] getName]/[[$target getMTerm] getName] on [$net getName]"
      incr count
    }
  }
  puts [format "SRAM diodes: %d pins, %d new diodes (%s), farthest diode kept %.1f um from its pin" \
    $pins $count $prefix [expr {double($farthest) / $dbu}]]
  return $count
}

# SRAM INPUTS JOINED HIGH
# A diode beside the pin still leaves the pin unprotected where the router joins it, and the net's driver, only
# through a higher metal than the wire on the pin's side, for example a diode reached through a Metal5 hop above a
# long Metal4 trunk to a far load. scripts/sram_pin_join.py finds such pins on a routed database. Each gets a buffer
# beside it that drives the pin and its nearest diode, so the pin's net is only as long as its distance to the buffer.
proc ::bharani_sram_join_violators {odb_file limit} {
  set script $::env(PROJECT_DIR)/scripts/sram_pin_join.py
  set status [catch {exec openroad -no_init -no_splash -exit -python $script --odb $odb_file --limit $limit} report]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^FAIL  (\S+) on } $line -> pin]} {
      lappend pins $pin
    }
  }
  if {![regexp -line {^SRAM PIN JOIN (PASS|FAIL)} $report -> verdict] || ($verdict eq "FAIL") != ([llength $pins] > 0)} {
    error "SRAM pin join check gave no verdict on $odb_file:\n$report"
  }
  puts "SRAM pins joined high on $odb_file: [llength $pins] $pins"
  return $pins
}

proc ::bharani_buffer_sram_joins {pins prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach name $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "SRAM pin join: no SRAM [string range $name 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net   [$iterm getNet]
    lassign [::bharani_iterm_centre $iterm] x y
    set loads [list [sta::find_pin $name]]
    set nearest ""
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
      }
      lassign [::bharani_iterm_centre $other] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    if {$nearest ne ""} {
      lappend loads [sta::find_pin [[[lindex $nearest 1] getInst] getName]/A]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
    puts "SRAM pin join: $name and [expr {[llength $loads] - 1}] diode behind ${prefix}_buf_$count"
    incr count
  }
  return $count
}
