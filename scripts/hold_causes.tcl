source flow/settings.tcl

proc fail {message} {
  puts "HOLD CAUSES FAIL: $message"
  exit 1
}

if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
  fail "MODE must be func or shift"
}
set mode $::env(MODE)
set hold_prefix hold

# the final layout, or an earlier one that DEF names, whose folder holds the layouts of the stages
set design_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/final.def"}]
set layout_dir [file dirname $design_file]

# stage of each hold buffer
# the repair stages in flow order, with the layout that each wrote and the mode that it repaired,
# so a buffer belongs to the first layout that holds it
set stages {
  cts        5_cts.def   func
  shift_hold 5_shift.def shift
  route      6_route.def func
  eco        8_eco.def   func
  eco_shift  final.def   shift
}
set stage_of {}
foreach {stage file stage_mode} $stages {
  if {[catch {open flow/$stage.tcl} channel] || ![regexp {\nset hold_margin ([0-9.]+)} [read $channel] -> margin]} {
    fail "no hold margin found in flow/$stage.tcl"
  }
  close $channel
  set hold_margin($stage) $margin
  if {[catch {open $layout_dir/$file} channel]} {
    fail "cannot read the layout of stage $stage: $channel"
  }
  set text [read $channel]
  close $channel
  if {![regexp {\nCOMPONENTS \d+ ;} $text]} {
    fail "$layout_dir/$file has no COMPONENTS section"
  }
  foreach {match name} [regexp -all -inline -line "^\\s*- (${hold_prefix}\\d+) " $text] {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name [list $stage $stage_mode]
    }
  }
}
unset text

# extracted wires at both corners, or with SPEF empty, wires estimated from placement
source flow/backend_setup.tcl
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
} else {
  set spef_file [expr {[info exists ::env(DEF)] ? "" : "$build_dir/final.spef"}]
}
foreach file [list $design_file $spef_file] {
  if {$file ne "" && ![file readable $file]} {
    fail "cannot read $file"
  }
}
set ::clock_tree_built 1
if {[catch {
  read_def $design_file
  read_sdc constraints/$mode.sdc
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  } else {
    read_spef -corner slow $spef_file
    read_spef -corner fast $spef_file
  }
} error]} {
  fail "cannot read $design_file in $mode mode: $error"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${hold_prefix}\\d+\$" $name]} {
    continue
  }
  if {![dict exists $stage_of $name]} {
    fail "$name is in $design_file but in no stage layout"
  }
  lassign [dict get $stage_of $name] stage stage_mode
  if {$stage_mode eq $mode} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  fail "no hold buffer of $mode mode in $design_file"
}

proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    if {[regexp {^(sc|l2|apb|scan)_} $name -> interface]} {
      return "${interface}_* ports"
    }
    return $name
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  set name [$inst getName]
  set dot [string first . $name]
  expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}
}

# the clock gate or port above a clock pin, and the net that drives the pin
proc clock_source {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  set leaf [$net getName]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $leaf]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven $leaf]
    }
    set cell [lindex [get_lib_cells [[$driver getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [list [$driver getName] $leaf]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_clock_pin {pin} {
  lindex [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] 0
}

# early clock arrival of a register clock pin in one scene
proc early_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> arrival]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# worst hold path through each buffer
set rows {}
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lassign [dict get $stage_of $name] stage

  set worst ""
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -corner $scene -through [get_pins $name/A] -group_path_count 1] {
      if {$worst eq "" || [$end slack] < [[lindex $worst 0] slack]} {
        set worst [list $end $scene]
      }
    }
  }
  if {$worst eq ""} {
    lappend rows [list $name $stage $mode [$master getName] $area untimed untimed - - - - - - - - - - - - -]
    continue
  }
  lassign $worst end scene

  # delay of the hold buffers on the path, one run of them at a time
  set buffer_delay 0.0
  set run_start ""
  set last_hold ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set hold_pin [regexp "^${hold_prefix}\\d+/" [get_full_name $pin]]
    if {$hold_pin && $run_start eq ""} {
      set run_start $arrival
    }
    if {!$hold_pin && $run_start ne ""} {
      set buffer_delay [expr {$buffer_delay + $last_hold - $run_start}]
      set run_start ""
    }
    if {$hold_pin} {
      set last_hold $arrival
    }
  }
  if {$run_start ne ""} {
    set buffer_delay [expr {$buffer_delay + $last_hold - $run_start}]
  }

  # launch and capture clocks
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[get_property $start is_port]} {
    set launch [get_property [lindex [get_property $end points] 0] arrival]
    set launch_source port
    set launch_leaf -
  } else {
    set launch_clock_pin [register_clock_pin $start]
    if {$launch_clock_pin eq ""} {
      fail "the path through $name starts at [get_full_name $start], which has no register clock pin"
    }
    set launch [early_arrival $launch_clock_pin $scene]
    lassign [clock_source $launch_clock_pin] launch_source launch_leaf
  }
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  set crpr [expr {[$end check_crpr] * 1e12}]
  if {[get_property $finish is_port]} {
    set capture_source port
    set capture_leaf -
  } else {
    lassign [clock_source [[$end target_clk_path] pin]] capture_source capture_leaf
  }
  set skew [expr {$capture + $crpr - $launch}]
  set slack [expr {[$end slack] * 1e12}]
  set bare_slack [expr {$slack - $buffer_delay}]

  # kind of path
  set start_unit [unit_of $start]
  set end_unit [unit_of $finish]
  if {[get_property $finish is_port]} {
    set kind "output port"
  } elseif {$end_unit eq "sram"} {
    set kind "sram input"
  } elseif {[string match ICG* [get_property [get_property $finish instance] ref_name]]} {
    set kind "clock gate enable"
  } elseif {[get_property $start is_port]} {
    set kind [expr {[string match scan_in* [get_full_name $start]] ? "scan input port" : "input port"}]
  } elseif {$start_unit eq "sram"} {
    set kind "sram output"
  } elseif {[get_name [$end startpoint_clock]] ne [get_name [$end target_clk]]} {
    set kind "clock crossing"
  } elseif {[get_property $finish lib_pin_name] eq "SI"} {
    set kind "scan shift"
  } else {
    set kind "register to register"
  }

  # cause
  # each path is held to the margin of the stage that padded it, on the final wires and without
  # its hold buffers, and one that misses would meet it at zero skew if the skew is the cause
  set margin $hold_margin($stage)
  if {$bare_slack >= $margin} {
    set cause "met without buffers"
  } elseif {$skew > 0 && $bare_slack + $skew >= $margin} {
    set cause "clock skew"
  } else {
    set cause "short data path"
  }
  if {$launch_source eq "port" || $capture_source eq "port"} {
    set branches -
  } elseif {$launch_leaf eq $capture_leaf} {
    set branches "same leaf"
  } elseif {$launch_source eq $capture_source} {
    set branches "same gate"
  } else {
    set branches "across gates"
  }

  lappend rows [list $name $stage $mode [$master getName] $area $kind $cause $start_unit $end_unit \
    [get_full_name $start] [get_full_name $finish] $scene $launch $capture $crpr $skew $slack $buffer_delay \
    $bare_slack $branches]
}

set header {buffer stage mode master area_um2 kind cause launch_unit capture_unit startpoint endpoint scene
  launch_ps capture_ps crpr_ps skew_ps slack_ps buffer_delay_ps slack_without_buffers_ps branches}
set report_dir $layout_dir/reports
file mkdir $report_dir
set table_file $report_dir/hold_causes_$mode.tsv
if {[file tail $design_file] ne "final.def"} {
  set table_file $report_dir/[file rootname [file tail $design_file]]_hold_causes_$mode.tsv
}
set channel [open $table_file w]
puts $channel [join $header \t]
foreach row $rows {
  set fields {}
  foreach value $row {
    lappend fields [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
  }
  puts $channel [join $fields \t]
}
close $channel

set untimed [llength [lsearch -all -index 5 $rows untimed]]
puts "$design_file, $mode mode, wires [expr {$spef_file eq "" ? "from placement" : $spef_file}]:\
  [llength $rows] hold buffers, $untimed on no timed path, table in $table_file"
