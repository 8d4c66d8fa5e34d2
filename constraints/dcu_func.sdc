set constraints [file dirname [info script]]

source $constraints/dcu_clocks.sdc

# test_mode and scan_en are tied low in functional operation, which keeps the
# reset synchronizers in the path and the clock gates on their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/dcu_derates.sdc
source $constraints/dcu_ports.sdc
source $constraints/dcu_crossings.sdc

# scan ports
# The tester drives scan_in and strobes scan_out only in shift, where they are
# timed. In functional operation both are static and a chain may start or end
# in either clock, so the ports get a zero delay on clk and are only bounded.
set_input_delay {*}$clk_edge 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge 0 [get_ports scan_out*]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
