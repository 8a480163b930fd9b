source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/5_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $build_dir/reports
file mkdir $report_dir

# global route
# over the sram columns M6 is the only horizontal layer open to signals, and the congestion map of
# the stitched placement put most of its overflow there, so M6 keeps more of its tracks
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.25
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
# the repair sizes the whole design only when an end misses its margin, so a margin of 50 ps keeps
# it running on every layout and the routed slack does not hang on whether some end happens to fail
repair_timing -setup -setup_margin 50
# hold on global routes reads up to 10 ps better than on extracted wires, so the margin is doubled
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt -verbose

# antennas
if {[check_antennas]} {
  repair_antennas
  check_antennas
}

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/global_route_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $build_dir/6_1_global_route.odb
write_def $build_dir/6_1_global_route.def

# detailed route
# the router takes eight threads of its own, on as many cores as the make recipe pins it to
set route_threads 8
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $thread_count

# the database and the DEF go out before any extraction, which drops the router's patches
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
