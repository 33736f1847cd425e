# CLOCKS
create_clock -name clk_sym -period 9.5238 [get_ports clk_sym]
create_clock -name clk_dec -period 8.0 [get_ports clk_dec]
create_clock -name clk_fab -period 20.0 [get_ports clk_fab]

set_clock_uncertainty -setup 0.2857 [get_clocks clk_sym]
set_clock_uncertainty -setup 0.24 [get_clocks clk_dec]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_sym clk_dec clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan is off in functional operation: the chains and the reset bypass are held out of the functional paths.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ANTENNA INTERFACE (clk_sym)
set sym [at_mean_arrival clk_sym]
set antenna_inputs [get_ports {ant_valid ant_pilot ant0_i[*] ant0_q[*] ant1_i[*] ant1_q[*]}]
set_input_delay {*}$sym -max 4.3 $antenna_inputs
set_input_delay {*}$sym -min 0.0 $antenna_inputs

# DECODER INTERFACE (clk_dec)
set dec [at_mean_arrival clk_dec]
set decoder_outputs [get_ports {dec0_data[*] dec1_data[*] dec0_valid dec1_valid}]
set_input_delay {*}$dec -max 4.8 [get_ports {dec0_ready dec1_ready}]
set_input_delay {*}$dec -min 0.0 [get_ports {dec0_ready dec1_ready}]
set_output_delay {*}$dec -max 3.2 $decoder_outputs
set_output_delay {*}$dec -min 0.0 $decoder_outputs

# HOST INTERFACE (clk_fab)
set fab [at_mean_arrival clk_fab]
set host_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] bist_start}]
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq bist_done bist_fail}]
set_input_delay {*}$fab -max 10.0 $host_inputs
set_input_delay {*}$fab -min 0.0 $host_inputs
set_output_delay {*}$fab -max 10.0 $host_outputs
set_output_delay {*}$fab -min 0.0 $host_outputs

# TEST PORTS (clk_fab)
set_input_delay {*}$fab -max 10.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$fab -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$fab -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$fab -min 0.0 [get_ports {scan_out[*]}]

# The chain ends of the symbol and decoder domains reach scan_out in every mode, but nothing samples them in functional
# operation. Bound them by the fabric period instead of the crossing bound below, which the 10 ns budget would exceed.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk_sym clk_dec}] -to [get_ports {scan_out[*]}]

# A scan input reaches only the scan data pin of its chain's head, which loads only with scan_en set, in the test
# modes at the 40 ns test clock. Its crossing into the symbol and decoder domains is bounded by that period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_sym clk_dec}]

# RESETS
# Resets are asserted asynchronously and released through each domain's synchronizer, so the pins keep only a bound of
# their own domain's period and no hold check.
set_max_delay 9.5238 -ignore_clock_latency -from [get_ports rst_sym_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_dec_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_sym_n rst_dec_n rst_fab_n}]

# CROSSINGS
# Every crossing between the three asynchronous clocks is a held request or acknowledge through a two-flop synchronizer,
# or data held until acknowledged. Each is bounded by the smaller period of the pair and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_dec]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_sym]
set_max_delay 9.5238 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_fab]
set_max_delay 9.5238 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_sym]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_fab]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_dec]

# The same crossings carry no hold check, because the synchronizers and held data make it meaningless.
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks {clk_dec clk_fab}]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks {clk_sym clk_fab}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_sym clk_dec}]
