source [file join [file dirname [info script]] dcu_period.sdc]
source [file join [file dirname [info script]] .. dcu_flow.sdc]

# scan inputs
# Shift times scan_in for hold from the clk edge, as func would without its false
# path, so the grade repairs them here to keep its hold margin in shift too.
unset_path_exceptions -hold -from [get_ports scan_in*]
