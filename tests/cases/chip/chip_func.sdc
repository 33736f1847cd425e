# CLOCKS
create_clock -name clk_sym -period 9.5238 [get_ports clk_sym]
create_clock -name clk_dec -period 8.0 [get_ports clk_dec]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]
set_propagated_clock [all_clocks]

# Every port is timed against its own clock alone, so every pair of clocks is cut.
set_false_path -from [get_clocks clk_sym] -to [get_clocks {clk_dec clk_fab}]
set_false_path -from [get_clocks clk_dec] -to [get_clocks {clk_sym clk_fab}]
set_false_path -from [get_clocks clk_fab] -to [get_clocks {clk_sym clk_dec}]

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block's model already carries the block's own derates, so its arcs are held at 1.0 when the block is read as
# that model.
if {[get_property [get_cells u_block] is_hierarchical] == 0} {
  set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
  set_timing_derate -late 1.0 -cell_delay [get_cells u_block]
}

# LOADS
# Every block output sees the block's own output load of 0.020 pF: 18.6 fF on the chip port beside it and the 1.4 fF
# D pin of its capturing flop.
set_load 0.0186 [all_outputs]
