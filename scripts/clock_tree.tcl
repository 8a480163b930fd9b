set insertion_limit_ps 350.0
set skew_limit_ps 80.0

set ::clock_tree_built 1
if {[catch {source scripts/read_design.tcl} error]} {
  puts "CLOCK TREE FAIL: cannot read the design: $error"
  exit 1
}
if {$clock_sinks_on_port} {
  puts "CLOCK TREE FAIL: no clock tree is built, the clk port drives $clock_sinks_on_port sinks that are not buffers or inverters"
  exit 1
}

# latest rising arrival at every register and macro clock pin of clk
sta::find_timing 1
set sinks [all_registers -clock [get_clocks clk] -clock_pins]
if {![llength $sinks]} {
  puts "CLOCK TREE FAIL: no register or macro clock pin on clk"
  exit 1
}
set latest ""
set earliest ""
set unclocked 0
foreach pin $sinks {
  set arrival ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {$unclocked} {
  puts "CLOCK TREE FAIL: $unclocked of [llength $sinks] clock pins have no arrival from clk"
  exit 1
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts "$design_file: [llength $sinks] clock pins, wires $wires"
puts [format "latest %.1f ps at %s, earliest %.1f ps at %s" {*}$latest {*}$earliest]
set verdict [expr {$insertion > $insertion_limit_ps || $skew > $skew_limit_ps ? "FAIL" : "PASS"}]
puts [format "CLOCK TREE %s: insertion delay %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), slow corner" \
  $verdict $insertion $insertion_limit_ps $skew $skew_limit_ps]
exit [expr {$verdict eq "FAIL"}]
