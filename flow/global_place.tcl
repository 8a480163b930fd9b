source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/2_global_place.odb
write_def $build_dir/2_global_place.def
