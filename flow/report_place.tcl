source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/place_hold.rpt
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/place_endpoints.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# texel register file writes and reads
set trf_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[string first "$trf_instance." [get_full_name $pin]] == 0} {
    lappend trf_data_pins $pin
  }
}
set trf_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string first "$trf_instance." [get_full_name $pin]] == 0} {
    lappend trf_clock_pins $pin
  }
}
report_checks -path_delay max -to $trf_data_pins -fields {fanout cap slew} -digits 1 > $report_dir/trf_write.rpt
report_checks -path_delay max -from $trf_clock_pins -fields {fanout cap slew} -digits 1 > $report_dir/trf_read.rpt
foreach {kind direction pins} [list write -to $trf_data_pins read -from $trf_clock_pins] {
  set worst ""
  foreach path [find_timing_paths -path_delay max -sort_by_slack $direction $pins] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  puts "trf $kind worst slack [sta::format_time [$worst slack] 1] ps, ending at [get_full_name [$worst pin]]"
}

# congestion
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
report_design_area
