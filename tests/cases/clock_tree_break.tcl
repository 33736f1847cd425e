# Loads a clock-tree database, breaks it in the way that CLOCK_TREE_BREAK names, and runs the tree check, which must
# stop with that fault. With CLOCK_TREE_BREAK=none the check must pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
set block [ord::get_db_block]

proc register_on {net} {
  foreach iterm [::clock_leaf_pins $net] {
    if {![::clock_is_gate [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "no register on [$net getName]"
}

set port_register ""
set ports {}
foreach clock [all_clocks] {
  foreach name [dict keys [::clock_port_registers $clock]] {
    lappend ports $name
    set inst [$block findInst $name]
    if {[get_full_name $clock] eq "clk_dec" && ![::clock_is_gate $inst] && $port_register eq ""} {
      set port_register $inst
    }
  }
}

switch $::env(CLOCK_TREE_BREAK) {
  none {
  }
  branch {
    # a port register of clk_dec onto the root gate of clk_dec
    set root [$block findInst u_clock_control/u_root_gate_dec/u_icg]
    ::clock_move [$port_register findITerm CLK] [::clock_output_net $root]
  }
  copy {
    # a register of the unit gates onto a copy
    set other ""
    foreach net [::clock_tree_nets] {
      foreach iterm [::clock_leaf_pins $net] {
        set inst [$iterm getInst]
        if {$other eq "" && [$inst getName] ni $ports && ![::clock_is_gate $inst] && ![[$inst getMaster] isBlock]} {
          set other $iterm
        }
      }
    }
    set leaf ""
    foreach net [::clock_tree_nets] {
      if {[string match *u_icg_port_direct_net [$net getName]]} {
        set leaf $net
      }
    }
    ::clock_move $other $leaf
  }
  leaf {
    # a register moved 600 um away from its leaf
    set inst [[register_on [[$port_register findITerm CLK] getNet]] getInst]
    set box [$inst getBBox]
    set step [expr {600 * $::clock_dbu}]
    set x [expr {[$box xMin] > [[$block getDieArea] xMax] / 2 ? [$box xMin] - $step : [$box xMin] + $step}]
    $inst setLocation $x [$box yMin]
  }
  padding {
    # a delay buffer of the tree builder's naming
    estimate_parasitics -placement
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins [list [$port_register findITerm CLK]]] \
      -buffer_name delaybuf_break -net_name delaybuf_break_net
  }
  skew {
    # ten buffers in front of one port register
    estimate_parasitics -placement
    for {set n 0} {$n < 10} {incr n} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [::clock_sta_pins [list [$port_register findITerm CLK]]] \
        -buffer_name skew_break -net_name skew_break_net
    }
  }
  early {
    # a port register of clk_dec straight onto the clock port's net, ahead of the whole tree
    set port_net [[$block findBTerm clk_dec] getNet]
    ::clock_move [$port_register findITerm CLK] $port_net
  }
  default {
    error "unknown break $::env(CLOCK_TREE_BREAK)"
  }
}

::clock_tree_check {clk_sym 0.5 clk_dec 0.5 clk_fab 0.6} placement \
  [lmap step $::clock_pad_step { expr {($::clock_reserve + 1) * $step} }]
