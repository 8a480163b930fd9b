# functional mode of the 1200 MHz grade (release 1.2)
set constraints_dir [file dirname [info script]]
source [file join $constraints_dir grade_1200.tcl]
source [file join $constraints_dir func_mode.tcl]
