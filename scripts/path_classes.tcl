# failing setup paths of a layout, one per endpoint, written for scripts/path_classes.py
# DEF, SPEF and SDC name the layout and its constraints, PATHS the output file and
# SLACK_BELOW the slack in ps under which an endpoint is listed
if {[catch {source scripts/read_design.tcl} error]} {
  puts "PATH CLASSES FAIL: cannot read the design: $error"
  exit 1
}
set limit 0.0
if {[info exists ::env(SLACK_BELOW)]} {
  set limit $::env(SLACK_BELOW)
}
if {![info exists ::env(PATHS)]} {
  puts "PATH CLASSES FAIL: PATHS is not set"
  exit 1
}

proc pin_text {pin} {
  string map {\\ {}} [get_full_name $pin]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max [expr {$limit * 1e-12}]]
set channel [open $::env(PATHS) w]
puts $channel "# $design_file, wires $wires, constraints $sdc_file, setup paths below $limit ps"
puts $channel [join {slack_ps arrival_ps required_ps skew_ps end_clock start end cells} \t]
set count 0
foreach path $paths {
  set pins [[$path path] pins]
  set start [get_property $path startpoint]
  set cells {}
  set started 0
  foreach pin [lreverse $pins] {
    if {!$started} {
      set started [expr {[get_full_name $pin] eq [get_full_name $start]}]
      if {!$started} {
        continue
      }
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [lindex $cells end] ne [get_full_name $cell]} {
      lappend cells [get_full_name $cell]
    }
  }
  set end_clock none
  if {[$path target_clk] ne "NULL"} {
    set end_clock [get_property [$path target_clk] name]
  }
  puts $channel [join [list \
    [format %.1f [expr {[$path slack] * 1e12}]] \
    [format %.1f [expr {[$path data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$path data_required_time] * 1e12}]] \
    [format %.1f [expr {[$path clk_skew] * 1e12}]] $end_clock [pin_text $start] [pin_text [$path pin]] \
    [llength $cells]] \t]
  incr count
}
close $channel
report_tns
report_wns
puts "PATH CLASSES: $count endpoints below $limit ps written to $::env(PATHS)"
