source flow/settings.tcl
set_thread_count $thread_count

# libraries of one corner
# every view is written in a session of its own corner, because with both loaded the fast view
# takes the clock-to-output of the slow one
set corner $::env(VIEW_CORNER)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach library $slow_libraries {
  read_liberty [string map [list _SS_ _[string toupper $corner]_] $library]
}
read_liberty $sram_library

read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1

# constraints
# the functional constraints are read without their driving cell, because the model would count
# the clock port's driver into every arc, and that driver is an SS cell
# the derates on every cell and net are noted on the way, for the output arcs below
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
rename set_timing_derate set_timing_derate_of_block
proc set_timing_derate {args} {
  if {[llength $args] == 3} {
    lassign $args side factor kind
    set ::derate($side$kind) $factor
  }
  set_timing_derate_of_block {*}$args
}
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_of_block set_driving_cell
rename set_timing_derate {}
rename set_timing_derate_of_block set_timing_derate

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set model_file $views_dir/$design.$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

# derated clock-to-output arcs
# the model takes its setup and hold arcs from derated paths but its clock-to-output arcs from
# nominal ones, which made them 5% fast against the block's own timing, so their delay tables are
# scaled here by the late derate, or by the early one in the groups that hold early times
foreach side {late early} {
  if {![info exists ::derate(-$side-cell_delay)] || ![info exists ::derate(-$side-net_delay)] ||
      $::derate(-$side-cell_delay) != $::derate(-$side-net_delay)} {
    error "the constraints give no single $side derate for cells and nets"
  }
}
set model [open $model_file]
set lines [split [read -nonewline $model] \n]
close $model
set scaled {}
set scaled_tables 0
foreach line $lines {
  if {[regexp {^\s*timing\(\)} $line]} {
    set clocked_output 0
    set side late
  } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line]} {
    set clocked_output 1
  } elseif {[regexp {^\s*sdf_cond :} $line]} {
    set side early
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set in_delay_table $clocked_output
    incr scaled_tables $clocked_output
  } elseif {[regexp {^\s*\}} $line]} {
    set in_delay_table 0
  } elseif {[info exists in_delay_table] && $in_delay_table &&
            [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set factor $::derate(-$side-cell_delay)
    set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value * $factor}] }] ,]
    set line $head$numbers$tail
  }
  lappend scaled $line
}
if {!$scaled_tables} {
  error "$model_file has no clock-to-output arc"
}
set model [open $model_file w]
puts $model [join $scaled \n]
close $model
puts "scaled $scaled_tables clock-to-output delay tables by $::derate(-late-cell_delay) late and $::derate(-early-cell_delay) early"
