# functional mode of the 1066 MHz grade (releases 1.0 and 1.1)
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir grade_1066.tcl]
source [file join $constraints_dir func_mode.tcl]
