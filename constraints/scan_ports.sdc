# SCAN PORTS
# The scan pins get 40% of the clk period outside the block in either mode
set scan_outside [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
