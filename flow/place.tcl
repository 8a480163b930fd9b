source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/2_global_place.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# electrical repair
estimate_parasitics -placement
buffer_ports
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
