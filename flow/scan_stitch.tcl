# CHAIN PLAN
# Chains keep to their clock: clk_sym has six, clk_dec and clk_fab one each. The length is set so that clk_sym splits
# into exactly six. The stitcher has numbered them clk_sym, clk_dec, clk_fab, which puts them on scan_in[0..7] and
# scan_out[0..7] as the test plan has them; scripts/check_floorplan.py holds every build to that order.
proc count_scan_flops {clock} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match "sg13g2_sdf*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr count
    }
  }
  return $count
}

set symbol_chains $::env(SCAN_CHAINS_SYM)
set symbol_flops [count_scan_flops clk_sym]
set chain_length [expr {($symbol_flops + $symbol_chains - 1) / $symbol_chains}]
foreach clock {clk_dec clk_fab} {
  if {[count_scan_flops $clock] > $chain_length} {
    error "$clock has more scan flops than one chain of $chain_length"
  }
}

set_dft_config -max_length $chain_length -max_chains $symbol_chains -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
report_dft_plan

# STITCH
# The stitcher moves scan_out off the scan_in feedthrough and onto each chain's last flop.
execute_dft_plan

# CHAIN ENDS
# A chain must not end on a synchronizer's first stage, because scan_out would then load the metastable net in
# functional operation. Where the stitcher put one or more first stages last, the nearest flop before them that is
# not one is moved to the end of the chain, so that each first stage drives only its second stage and a scan input,
# which scan_en = 0 holds off.
proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set first_stage {(^|/)u_[a-z0-9_]*sync[a-z0-9_]*/stage1}
for {set index 0} {$index < 8} {incr index} {
  set sink [$block findBTerm "scan_out\[$index\]"]
  set end_net [$sink getNet]
  set last [driver_inst $end_net]
  while {$last ne "NULL" && [string match "sg13g2_buf_*" [[$last getMaster] getName]]} {
    set sink [$last findITerm A]
    set end_net [$sink getNet]
    set last [driver_inst $end_net]
  }
  if {$last eq "NULL" || ![regexp $first_stage [$last getName]]} continue

  # walk back over the first stages at the end
  set oldest $last
  set previous [driver_inst [[$oldest findITerm SCD] getNet]]
  while {$previous ne "NULL" && [regexp $first_stage [$previous getName]]} {
    set oldest $previous
    set previous [driver_inst [[$oldest findITerm SCD] getNet]]
  }
  if {$previous eq "NULL"} {
    error "chain $index ends on [$last getName] and has no flop to put after it"
  }

  # move that flop to the end
  set previous_scan [$previous findITerm SCD]
  set chain_in [$previous_scan getNet]
  set oldest_scan [$oldest findITerm SCD]
  $oldest_scan disconnect
  $oldest_scan connect $chain_in
  $previous_scan disconnect
  $previous_scan connect $end_net
  $sink disconnect
  $sink connect [[$previous findITerm Q] getNet]
  puts "Chain $index now ends on [$previous getName] instead of [$last getName]"
}

# PORT BUFFERS
# Ports are buffered only now (DONT_BUFFER_PORTS), because buffers put in before stitching would be left on the
# removed feedthrough. The stitcher leaves the parasitics stale, which buffer_ports refuses (EST-0104).
estimate_parasitics -placement
buffer_ports

# buffer_ports skips scan_mode, which the SDC holds by case analysis, so it gets its own buffer beside its pin.
set mode_port [[ord::get_db_block] findBTerm scan_mode]
set pin_box [$mode_port getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$mode_port getNet] getName]] \
  -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu) + 15}]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered
estimate_parasitics -placement

# The new buffers take their supply from the global connection rules.
global_connect
