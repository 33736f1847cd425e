set corner  $::env(CHIP_CORNER)
set mode    $::env(CHIP_MODE)
set reading $::env(CHIP_READING)
set report  $::env(CHIP_REPORT)
set cases   $::env(PROJECT_DIR)/tests/cases/chip
set design  bharani
set start   [clock seconds]

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "chip: $path is missing or empty"
  }
  return $path
}

set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corner $corner]} {
  error "chip: CHIP_CORNER is $corner, not one of [dict keys $cell_corner]"
}
if {$mode ni {func shift}} {
  error "chip: CHIP_MODE is $mode, not func or shift"
}
if {$reading ni {model flat}} {
  error "chip: CHIP_READING is $reading, not model or flat"
}

# LIBRARIES AND NETLISTS
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
if {$reading eq "model"} {
  read_liberty [need $::env(CHIP_MODEL_DIR)/${design}_$corner.lib]
} else {
  set netlist [need $::env(CHIP_VIEWS)/$design.v]
  set stream [open $netlist]
  set srams [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $stream]]]
  close $stream
  if {[llength $srams] == 0} {
    error "chip: $netlist instantiates no SRAM"
  }
  foreach sram $srams {
    read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib]
  }
  read_verilog $netlist
}
read_verilog [need $cases/chip.v]
link_design chip

set hierarchical [get_property [get_cells u_block] is_hierarchical]
if {$hierarchical != ($reading eq "flat")} {
  error "chip: u_block is [expr {$hierarchical ? {a netlist} : {a Liberty cell}}] in the $reading reading"
}

# CHIP WIRES
# Every chip net on a block pin gets a SPEF net of its own, with ideal wires from its driver to its loads. The
# block's SPEF, read after it with -path, joins each port net of the block to that net at the block pin. Without it
# OpenSTA keeps a block port net whose driver is outside the block apart from that driver, and the input and clock
# port nets of the block would be timed without their wires.
set wires [file rootname $report].spef
set stream [open $wires w]
puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chip\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"chip_timing.tcl\""
puts $stream "*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set joined 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set nodes {}
  set driver ""
  foreach port [get_ports -quiet -of_objects $net] {
    set name [get_full_name $port]
    set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
    lappend nodes "*P $name $direction"
    if {$direction eq "I"} { set driver $name }
  }
  set block_pins 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[llength [split $name /]] != 2} continue
    if {[string match u_block/* $name]} { incr block_pins }
    set node [string map {/ :} $name]
    set direction [expr {[get_property $pin direction] eq "output" ? "O" : "I"}]
    lappend nodes "*I $node $direction"
    if {$direction eq "O"} { set driver $node }
  }
  if {$block_pins == 0} continue
  if {$driver eq ""} {
    error "chip: net [get_full_name $net] has no driver"
  }
  puts $stream "*D_NET [get_full_name $net] 0\n*CONN"
  puts $stream [join $nodes "\n"]
  puts $stream "*RES"
  set index 0
  foreach node $nodes {
    set name [lindex $node 1]
    if {$name ne $driver} {
      puts $stream "[incr index] $driver $name 0.001"
    }
  }
  puts $stream "*END\n"
  incr joined
}
close $stream
puts "chip: $joined chip nets on block pins in $wires"

read_spef $wires
if {$reading eq "flat"} {
  read_spef -path u_block [need $::env(CHIP_VIEWS)/spef/${design}_$corner.spef]
}
report_parasitic_annotation

# CONSTRAINTS
read_sdc [need $cases/chip_$mode.sdc]

# PORT GROUPS
# Each group is timed from its chip launching registers or to its chip capturing registers. The resets carry only
# asynchronous bounds in the block's constraints and are left out.
set groups {
  antenna_inputs  clk_sym input  {ant_valid ant_pilot ant0_i ant0_q ant1_i ant1_q}
  decoder_ready   clk_dec input  {dec0_ready dec1_ready}
  decoder_outputs clk_dec output {dec0_data dec1_data dec0_valid dec1_valid}
  host_inputs     clk_fab input  {ahb_hsel ahb_hwrite ahb_hready ahb_haddr ahb_htrans ahb_hsize ahb_hwdata bist_start}
  host_outputs    clk_fab output {ahb_hrdata ahb_hreadyout ahb_hresp irq bist_done bist_fail}
}
if {$mode eq "shift"} {
  lappend groups scan_inputs  {clk_sym clk_dec clk_fab} input  {scan_in}
  lappend groups scan_outputs {clk_sym clk_dec clk_fab} output {scan_out}
  foreach clock {clk_sym clk_dec clk_fab} {
    lappend groups scan_enable_$clock $clock enable {scan_en}
  }
}

# The worst path of one check from or to a set of chip registers, or from scan_en to one clock's registers
proc worst_path {kind clocks registers delay} {
  switch $kind {
    input  { set paths [find_timing_paths -from $registers -path_delay $delay -group_path_count 1] }
    output { set paths [find_timing_paths -to [get_pins [lmap register $registers {string cat [get_full_name $register]/D}]] -path_delay $delay -group_path_count 1] }
    enable { set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] }
  }
  set worst ""
  foreach path $paths {
    set launch [get_name [get_property $path startpoint_clock]]
    set capture [get_name [get_property $path endpoint_clock]]
    if {$kind eq "enable" && $capture ne $clocks} continue
    if {$launch ne $capture || $capture ni $clocks} {
      error "chip: a $delay path from [get_full_name [get_property $path startpoint]] runs from $launch to $capture"
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_line {label check path} {
  if {$path eq ""} {
    return "$label $check none"
  }
  format "%s %s slack %.4f from %s to %s clock %s" $label $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_name [get_property $path endpoint_clock]]
}

set stream [open $report w]
puts $stream "chip corner $corner mode $mode reading $reading"
set count 0
set covered {}
foreach {group clocks kind ports} $groups {
  set prefix [expr {$kind eq "input" ? "launch" : "capture"}]
  set group_registers {}
  set lines {}
  foreach port $ports {
    set registers [get_cells -quiet [list ${prefix}_$port ${prefix}_${port}_*]]
    set block_pins {}
    foreach pin [get_pins -quiet [list u_block/$port u_block/$port\[*\]]] {
      lappend block_pins [get_full_name $pin]
    }
    set block_pins [lsort -unique $block_pins]
    if {$kind ne "enable" && [llength $registers] != [llength $block_pins]} {
      error "chip: $port has [llength $registers] chip registers for [llength $block_pins] block pins"
    }
    lappend group_registers {*}$registers
    foreach {check delay} {setup max hold min} {
      lappend lines [slack_line "port $group $port" $check [worst_path $kind $clocks $registers $delay]]
    }
  }
  foreach {check delay} {setup max hold min} {
    lappend lines [slack_line "group $group" $check [worst_path $kind $clocks $group_registers $delay]]
  }
  puts $stream [join $lines "\n"]
  incr count [llength $lines]
  lappend covered {*}[lmap register $group_registers {get_full_name $register}]
}

# Every chip register must belong to a group, the scan registers in the shift mode only.
foreach register [get_cells -quiet {launch_* capture_*}] {
  set name [get_full_name $register]
  if {$name ni $covered && ($mode eq "shift" || ![string match *_scan_* $name])} {
    error "chip: $name belongs to no port group"
  }
}
puts $stream "end $count checks"
close $stream

puts "chip: $corner $mode $reading done in [expr {[clock seconds] - $start}] s"
