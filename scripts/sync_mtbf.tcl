# the verdict must follow the tool's own messages in the log, also when the tool stops
fconfigure stdout -buffering line

proc fail {message} {
  puts "SYNC STA FAIL: $message"
  exit 1
}

foreach name {DEF SPEF SDC OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DEF SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
file delete $::env(OUTPUT)

set ::clock_tree_built 1
if {[catch {source scripts/read_design.tcl} error]} {
  fail "cannot read the design: $error"
}
if {$clock_sinks_on_port} {
  fail "$design_file has no clock tree"
}

# synchronizers by first and second stage, with the pin that the asynchronous event reaches
set synchronizers {
  request_sync     u_apb.u_registers.u_request_sync.stage1 u_apb.u_registers.u_request_sync.sync_out clk      D
  acknowledge_sync u_apb.u_slave.u_acknowledge_sync.stage1 u_apb.u_slave.u_acknowledge_sync.sync_out apb_pclk D
  core_reset_sync  u_apb.u_slave.u_core_reset_sync.stage1  u_apb.u_slave.u_core_reset_sync.sync_out  apb_pclk D
  core_reset       u_core_reset.stage1                     u_core_reset.stage2                       clk      RESETN
  apb_reset        u_apb_reset.stage1                      u_apb_reset.stage2                        apb_pclk RESETN
}

# synthesis names a flop after its register with a suffix ($_DFF_P_ and the like), and its tie
# cells after the flop
proc find_flop {name} {
  set flops {}
  foreach cell [get_cells -quiet [list $name "${name}\$*"]] {
    if {[dict exists $::registers [get_full_name $cell]]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] != 1} {
    return ""
  }
  return [lindex $flops 0]
}

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc latest_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  return $arrival
}

sta::find_timing 1
set registers {}
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
puts "$design_file: slow corner, wires $wires, constraints $sdc_file"
set failures {}
set rows {}
foreach {synchronizer first_name second_name clock_name event_pin} $synchronizers {
  set first [find_flop $first_name]
  set second [find_flop $second_name]
  if {$first eq ""} {
    lappend failures "$synchronizer: no single flop $first_name"
    continue
  }
  if {$second eq ""} {
    lappend failures "$synchronizer: no single flop $second_name"
    continue
  }
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    lappend failures "$synchronizer: the constraints define no clock $clock_name"
    continue
  }
  set period [expr {[get_property $clock period] * 1.0}]
  set first_cell [get_property $first ref_name]
  set second_cell [get_property $second ref_name]
  set first_clock_pin [get_pins -quiet [get_full_name $first]/CLK]
  set second_data_pin [get_pins -quiet [get_full_name $second]/D]
  set event [get_pins -quiet [get_full_name $first]/$event_pin]
  if {$first_clock_pin eq "" || $second_data_pin eq "" || $event eq ""} {
    lappend failures "$synchronizer: $first_cell or $second_cell lacks CLK, D or $event_pin"
    continue
  }

  # both stages must take the synchronizer's clock
  set clocked {}
  foreach register [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $register] 1
  }
  foreach flop [list $first $second] {
    if {![dict exists $clocked [get_full_name $flop]]} {
      lappend failures "$synchronizer: [get_full_name $flop] is not clocked by $clock_name"
    }
  }

  set path_ends [find_timing_paths -from $first_clock_pin -to $second_data_pin -path_delay max \
    -group_path_count 1]
  if {[llength $path_ends] != 1} {
    lappend failures "$synchronizer: no timed path from [get_full_name $first_clock_pin] to [get_full_name $second_data_pin]"
    continue
  }
  set path_end [lindex $path_ends 0]
  if {![$path_end is_check]} {
    lappend failures "$synchronizer: the path into [get_full_name $second_data_pin] ends in no setup check"
    continue
  }
  set path [$path_end path]
  set pins [lmap pin [$path pins] {get_full_name $pin}]
  if {[get_full_name $first_clock_pin] ni $pins} {
    lappend failures "$synchronizer: the timed path into [get_full_name $second_data_pin] does not start at stage 1"
    continue
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set setup [expr {[$path_end margin] * 1e12}]
  # the launch clock is the latest arrival at stage 1, which the path takes as well
  set launch_clock [latest_arrival $first_clock_pin]
  if {$launch_clock eq ""} {
    lappend failures "$synchronizer: no clock arrival at [get_full_name $first_clock_pin]"
    continue
  }
  set capture_clock [expr {[$path_end target_clk_delay] * 1e12}]
  set data_delay [expr {$arrival - $launch_clock}]
  # uncertainty and pessimism removal as the path report gives them
  utl::teeStringBegin
  report_checks -from $first_clock_pin -to $second_data_pin -path_delay max -format full_clock_expanded -digits 1
  set report [utl::teeStringEnd]
  if {![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $report -> uncertainty]} {
    lappend failures "$synchronizer: the path report gives no clock uncertainty"
    continue
  }
  set pessimism 0.0
  regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $report -> pessimism
  set uncertainty [expr {abs($uncertainty)}]
  # skew as the check sees it, with the common clock pessimism given back
  set skew [expr {$capture_clock + $pessimism - $launch_clock}]
  set parts [expr {$period + $skew - $data_delay - $setup - $uncertainty}]
  if {abs($parts - $slack) > 0.5} {
    lappend failures [format "%s: period, skew, delay, setup and uncertainty give %.1f ps, the slack is %.1f ps" \
      $synchronizer $parts $slack]
    continue
  }
  set first_clock_slew [pin_slew $first_clock_pin]
  set event_slew [pin_slew $event]

  puts [format "%-16s %s (%s) to %s (%s), %s" $synchronizer [get_full_name $first] $first_cell \
    [get_full_name $second] $second_cell $clock_name]
  puts [format "%-16s period %.1f, stage 1 clock to stage 2 D %.1f, setup %.1f, clock skew %+.1f, uncertainty %.1f, slack %.1f ps" \
    "" $period $data_delay $setup $skew $uncertainty $slack]
  puts [format "%-16s slew at stage 1: CLK %.1f ps, %s %.1f ps" "" $first_clock_slew $event_pin $event_slew]
  lappend rows [list $synchronizer $clock_name [format %.3f $period] [get_full_name $first] $first_cell \
    [get_full_name $second] $second_cell $event_pin [format %.3f $data_delay] [format %.3f $setup] [format %.3f $skew] \
    [format %.3f $uncertainty] [format %.3f $slack] [format %.3f $first_clock_slew] [format %.3f $event_slew]]
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
set out [open $::env(OUTPUT).partial w]
puts $out [join {synchronizer clock period_ps stage1 stage1_cell stage2 stage2_cell event_pin data_delay_ps
  setup_ps skew_ps uncertainty_ps slack_ps clock_slew_ps event_slew_ps} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
puts "SYNC STA PASS: [llength $rows] synchronizers, slack of every first stage into its second written to $::env(OUTPUT)"
