source [file join [file dirname [info script]] dcu_period.sdc]
source [file join [file dirname [info script]] .. dcu_func.sdc]
