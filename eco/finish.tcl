source flow/settings.tcl
source flow/backend_setup.tcl

set eco_dir build/eco
read_db $eco_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# fill, as the release has it
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net $supply_net
check_power_grid -net $ground_net
check_antennas

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
