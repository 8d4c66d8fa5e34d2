# shift runs at 100 MHz in both grades
source [file join [file dirname [info script]] .. dcu_shift.sdc]
