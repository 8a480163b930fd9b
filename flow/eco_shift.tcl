source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/8_eco.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/reports
file mkdir $report_dir

# shift mode on the extracted wires of the functional round
set ::clock_tree_built 1
set shift_sdc_file constraints/shift.sdc
read_sdc $shift_sdc_file
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef
report_worst_slack -min -digits 1

# repair
# cells that stand are locked, so that only new and resized cells move in legalization
remove_fillers
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_route -start_incremental
set hold_margin 2
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# route the changes
set route_threads 8
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_shift_drc.rpt -verbose 1
set_thread_count $thread_count

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build_dir/9_eco_shift.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/eco_shift_hold.rpt
