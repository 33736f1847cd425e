# CLOCK GATES
# Yosys maps each enable group to a gate just before flop mapping, where the enables are still visible, so the stock
# script is run with dfflibmap wrapped. The test enable is tied low here and moved to scan_en in the floorplan hook,
# because the kept units have no scan_en port.
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
