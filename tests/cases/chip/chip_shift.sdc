# CLOCKS
create_clock -name clk_sym -period 40.0 [get_ports clk_sym]
create_clock -name clk_dec -period 40.0 [get_ports clk_dec]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_propagated_clock [all_clocks]

# Every port is timed against its own clock alone, so every pair of clocks is cut.
set_false_path -from [get_clocks clk_sym] -to [get_clocks {clk_dec clk_fab}]
set_false_path -from [get_clocks clk_dec] -to [get_clocks {clk_sym clk_fab}]
set_false_path -from [get_clocks clk_fab] -to [get_clocks {clk_sym clk_dec}]

# MODE
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {rst_sym_n rst_dec_n rst_fab_n}]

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

# SCAN ENABLE
# scan_en comes from a chip port, not a chip register, because it is timed against every clock. It changes at each
# clock's edge, as on the tester.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_input_delay 0.0 -clock clk_sym [get_ports scan_en]
set_input_delay 0.0 -clock clk_dec -add_delay [get_ports scan_en]
set_input_delay 0.0 -clock clk_fab -add_delay [get_ports scan_en]
