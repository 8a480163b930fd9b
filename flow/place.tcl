source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/2_global_place.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# electrical repair
estimate_parasitics -placement
buffer_ports
# the core reset feeds only asynchronous clear pins and the test bypass, and port buffering
# leaves it out with the clocks, so it gets its own buffer
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net rst_n -buffer_name rst_n_buffer -net_name rst_n_buffered
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net $supply_net
check_power_grid -net $ground_net

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
