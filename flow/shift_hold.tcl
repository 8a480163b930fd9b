source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/5_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# shift mode
# the tester pulses both clocks in phase, so the paths from apb_pclk flops into clk flops and the
# raw reset into the synchronizers' clear pins meet hold checks that functional mode does not have
set ::clock_tree_built 1
set shift_sdc_file constraints/shift.sdc
read_sdc $shift_sdc_file
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1

# only true misses are padded, because every scan and functional path already keeps the
# functional margin, and a wider one here doubled the hold buffers
set hold_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/5_shift.odb
write_def $build_dir/5_shift.def
