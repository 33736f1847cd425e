set step   $::env(VIEWS_STEP)
set label  $step
set out    $::env(VIEWS_OUT)
set design bharani
set start  [clock seconds]

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "views: $path is missing or empty"
  }
  return $path
}

# INPUTS
read_db [need $::env(VIEWS_ODB)]
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "views: $::env(VIEWS_ODB) holds [$block getName], not $design"
}

# LIBERTY
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set srams {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend srams [$master getName] }
  }
}

proc read_corner {corner args} {
  read_liberty {*}$args [need $::platform_lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib]
  foreach sram $::srams {
    read_liberty {*}$args [need $::sram_lib/${sram}_[dict get $::sram_corner $corner].lib]
  }
}

# PARASITICS
# With placement in place of SPEF, a database that is not routed yet can be tried.
proc read_parasitics {corners} {
  switch $::env(VIEWS_PARASITICS) {
    spef {
      foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene [need $::out/spef/${::design}_$corner.spef]
      }
    }
    placement {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      error "views: VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not spef or placement"
    }
  }
}

switch $step {
  gds {
    # GDS
    file mkdir $out
    file copy -force [need $::env(VIEWS_GDS)] $out/$design.gds
  }

  lef {
    # ABSTRACT
    foreach supply {VDD VSS} {
      set bterm [$block findBTerm $supply]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "views: the database has no $supply pin, so the abstract would have no supply taps"
      }
    }
    file mkdir $out
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }

  netlist {
    # NETLISTS
    # Fill and taps stay in the powered netlist only, which is the one LVS reads. Antenna diodes stay in both, because
    # the SPEF holds their pins and flat timing at the chip needs their capacitance.
    read_corner typ
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set type [$master getType]
        set signals 0
        foreach term [$master getMTerms] {
          if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP} || $signals == 0} {
          lappend physical [$master getName]
        }
      }
    }
    file mkdir $out
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_pwr.v
  }

  spef {
    # ROUTING PRESENT
    set routed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    if {$routed == 0} {
      error "views: $::env(VIEWS_ODB) has no routed signal net to extract"
    }
    puts "views: $routed routed signal nets"

    # EXTRACTION
    # The platform's rules are the kit's nominal set only. Slow and fast take its capacitance scaled by the spread of
    # the kit's max and min rule sets (1.12 and 0.88), as sign-off does, and wire resistance stays nominal. Cuts take
    # the resistance of the technology LEF's via definitions.
    set rules [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    file mkdir $out/spef
    write_spef $out/spef/${design}_typ.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $out/spef/${design}_slow.spef
    # adjust_rc scales the extracted values, not the last adjusted ones.
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $out/spef/${design}_fast.spef
  }

  lib_late {
    # LATE-ONLY MODEL
    # The model of release 1.1, written by write_timing_model: no derates, and one clock-to-output table an output,
    # from its latest path, which a chip also takes as the earliest. It is kept as the bad input of the chip-level
    # timing test. One corner a session, because with more corners loaded write_timing_model gives the fast model the
    # slow corner's clock-to-output.
    set corner $::env(VIEWS_CORNER)
    append label " $corner"
    if {![dict exists $cell_corner $corner]} {
      error "views: VIEWS_CORNER is $corner, not one of [dict keys $cell_corner]"
    }
    read_corner $corner

    # MODEL CONSTRAINTS
    # The func mode's SDC less set_driving_cell, because write_timing_model counts the clock port's driving cell into
    # every arc. The flow's final SDC would cut the setup of the scan inputs. write_timing_model sets the derates
    # aside, so the arcs carry no OCV.
    set stream [open [need $::env(VIEWS_SDC)]]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
    file mkdir $out/work
    set model_sdc $out/work/${design}_model_$corner.sdc
    set stream [open $model_sdc w]
    puts $stream [join $kept "\n"]
    close $stream
    puts "views: [expr {[llength [split $text \n]] - [llength $kept]}] set_driving_cell lines left out of $model_sdc"

    # The SDC goes first, because a load set after read_spef is timed wrongly until the SPEF is read again.
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    # write_timing_model puts the source latency into the model.
    set_clock_latency -source 0 [all_clocks]
    read_parasitics $corner
    report_parasitic_annotation

    # TIMING MODEL
    file mkdir $out/lib_late
    set model $out/lib_late/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # SUPPLY PINS
    # write_timing_model gives the supply ports as plain input pins. They become pg_pins with a voltage map, so that
    # a powered netlist at the chip connects them as supplies.
    set stream [open $model]
    set text [read $stream]
    close $stream
    set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
    set maps ""
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set name [$bterm getName]
      set level [expr {$type eq "POWER" ? $voltage : 0.0}]
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      set pg_pin "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : $name;\n    \}"
      set pattern "pin\\(\"$name\"\\) \\{\[^{}\]*\\}"
      if {[regexp -all $pattern $text] != 1} {
        error "views: $model has no single plain pin $name to turn into a pg_pin"
      }
      regsub $pattern $text $pg_pin text
      append maps "  voltage_map ($name, $level);\n"
    }
    if {[regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$maps" text] != 1} {
      error "views: $model has no nom_voltage line to put the voltage map after"
    }
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream
  }

  sdc {
    # MODE CONSTRAINTS
    # Each mode's SDC is sourced on the routed block with the slow and fast corners loaded, so that the mean-arrival
    # reference pin it picks suits both, and written out resolved with no helper to source.
    set mode $::env(VIEWS_MODE)
    append label " $mode"
    set constraints [need $::env(PROJECT_DIR)/constraints/$mode.sdc]
    define_corners slow fast
    foreach corner {slow fast} {
      read_corner $corner -corner $corner
    }
    read_parasitics {slow fast}
    set ::clock_tree_built 1
    read_sdc $constraints
    file mkdir $out/sdc
    write_sdc -no_timestamp $out/sdc/$mode.sdc
  }

  default {
    error "views: VIEWS_STEP is $step, not gds, lef, netlist, spef, lib_late or sdc"
  }
}

puts "views: $label done in [expr {[clock seconds] - $start}] s"
