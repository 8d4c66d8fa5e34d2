set constraints [file dirname [info script]]

set flow_crossing_hold 1
source $constraints/dcu_func.sdc

# scan enable
# The layout is repaired with scan_en free, so that every scan path (a flop to the
# next flop's SI) gets its hold repaired as shift times it, and scan_en gets a buffer
# tree of its own. The tester holds scan_en for whole cycles, so its hold is not timed.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_edge 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
