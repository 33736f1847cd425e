# The flow times scan_en as free, so that shift paths get hold repair beside the functional ones. The sign-off modes
# hold it by case analysis instead.
unset_case_analysis [get_ports scan_en]

# The enable itself settles within the 40 ns test clock and is timed in the shift and capture modes.
set_false_path -from [get_ports scan_en]

# The scan inputs carry the functional-mode port budget against clk_fab, which only means something in shift.
# Their setup is timed in the shift mode; their hold stays in the flow.
set_false_path -setup -from [get_ports {scan_in[*]}]
