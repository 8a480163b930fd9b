source flow/settings.tcl
source flow/backend_setup.tcl

# one database, its extracted wires and one mode, by name
set name $::env(REPORT_NAME)
set mode $::env(REPORT_MODE)
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef -corner slow $::env(REPORT_SPEF)
read_spef -corner fast $::env(REPORT_SPEF)

set report_dir build/eco/reports
file mkdir $report_dir
puts [format "%s %s: worst setup %.1f ps, setup tns %.1f ps, worst hold %.1f ps" $name $mode [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > $report_dir/${name}_${mode}_electrical.rpt
set channel [open $report_dir/${name}_${mode}_electrical.rpt]
set violators [llength [regexp -all -inline -line {\(VIOLATED\)} [read $channel]]]
close $channel
puts "$name $mode: $violators slew and capacitance violations"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report_dir/${name}_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/${name}_${mode}_hold.rpt

# the tag stage's one-cycle loop
if {$mode eq "func"} {
  set tag_valid [get_cells u_cache.u_tag_array.tag_valid*]
  set tag_valid_inputs [get_pins -of_objects $tag_valid -filter "direction == input"]
  report_checks -path_delay max -corner slow -from $tag_valid -to $tag_valid_inputs -digits 1 \
    -fields {fanout cap slew} > $report_dir/${name}_tag_loop_setup.rpt
  report_checks -path_delay min -corner fast -to $tag_valid_inputs -digits 1 > $report_dir/${name}_tag_loop_hold.rpt
  foreach kind {setup hold} {
    set channel [open $report_dir/${name}_tag_loop_$kind.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "no tag loop path for $kind in $name"
    }
    puts "$name tag loop: worst $kind $slack ps"
  }
}
