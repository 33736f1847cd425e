# The flow times scan_en as free, so that shift paths get hold repair beside the functional ones. The sign-off func
# mode holds it at 0 by case analysis; shift and capture time it from its input delays with a path bound.
unset_case_analysis [get_ports scan_en]

# The enable itself settles within the 40 ns test clock and is timed in the shift and capture modes.
set_false_path -from [get_ports scan_en]

# The setup of the scan inputs means something only in shift, where it is timed. Their hold stays in the flow.
set_false_path -setup -from [get_ports {scan_in[*]}]
