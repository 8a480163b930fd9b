source flow/settings.tcl
set_thread_count $thread_count

# the port budgets name a register clock pin chosen from the arrivals of the routed tree,
# so the tree is timed at SS with its extracted wires
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $driver_library
read_liberty $sram_library

read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1

set mode $::env(VIEW_MODE)
# the functional mode is the grade's own
if {$mode eq "func"} {
  read_sdc $sdc_file
} else {
  read_sdc constraints/$mode.sdc
}

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_sdc $views_dir/$design.$mode.sdc
