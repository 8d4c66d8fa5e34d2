source [file join [file dirname [info script]] .. dcu_flow.sdc]

# scan and reset inputs
# Shift times scan_in, rst_n and presetn for hold from their clock's edge, as func
# would without its false paths. Their pins stand nearer the first flops than in
# 1.0, so the derivative repairs them here to keep its hold margin in shift.
unset_path_exceptions -hold -from [get_ports {scan_in* rst_n presetn}]
