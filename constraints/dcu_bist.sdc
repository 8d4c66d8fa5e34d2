# Memory BIST drives the macros at clk speed through the normal array port and
# way select, so it is timed exactly as the functional mode.
source [file join [file dirname [info script]] dcu_func.sdc]
