source flow/settings.tcl
set_thread_count $thread_count

# libraries of one corner
# every view is written in a session of its own corner, because with both loaded the fast view
# takes the clock-to-output of the slow one
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach library $slow_libraries {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $library]
}
read_liberty $sram_library

read_db $build_dir/9_eco_shift.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# constraints
# the functional constraints are read without their driving cell, because the model would count
# the clock port's driver into every arc, and that driver is an SS cell
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_block set_driving_cell

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set views_dir build/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/$design.$corner.lib
