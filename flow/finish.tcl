source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir

# fill
# plain fillers of both thresholds only, because decap cells placed after routing can break spacing
# to the wires, and the taps stay where they are
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net $supply_net
check_power_grid -net $ground_net

# final checks
check_antennas

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/7_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef -corner slow $build_dir/7_final.spef
read_spef -corner fast $build_dir/7_final.spef
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/final_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area
