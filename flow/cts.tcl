source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/4_scan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sram clock pins
# the tree builder would give the macros a tree of their own, clocked apart from the flops
# that read them, so their pins leave the clock now and join the register tree afterwards
set clock_net [$block findNet clk]
set srams {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend srams [$iterm getInst]
    $iterm disconnect
  }
}

# trunk
# from the southeast clock pin west along the south edge to the channel between the sram
# columns, then north through it to the centre of the clock sinks, where the tree takes over
set sink_x 0
set sink_y 0
set sink_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    incr sink_x $x
    incr sink_y $y
    incr sink_count
  }
}
set sram_x 0
foreach inst $srams {
  incr sram_x [lindex [center $inst] 0]
}
set core [$block getCoreArea]
set channel_x [expr {$sram_x / [llength $srams]}]
set south_y [expr {[$core yMin] + round(0.27 * $dbu)}]
set tap_y [expr {$sink_y / $sink_count}]
set waypoints [list [list $channel_x $south_y] [list $channel_x $tap_y]]

# a buffer at the corner below the channel and one at the tap, while the root buffer that the
# builder puts at the pin drives the south leg
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffers {}
set input_net $clock_net
set stage 0
foreach location $waypoints {
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clock_trunk_buffer_$stage]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clock_trunk_$stage]
  $output_net setSigType CLOCK
  foreach iterm [$input_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  lappend trunk_buffers $buffer
  set input_net $output_net
  incr stage
}
puts [format "trunk: %d buffers, tap at %.1f %.1f um" $stage \
  [expr {$channel_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
global_connect
detailed_placement

# the builder moves, sizes and copies the buffers it finds on a clock, so the trunk is held
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [get_cells clock_trunk_*]

# tree
# the builder keeps the trunk and balances everything below the tap, the gated branches too,
# and a bound on skew, where the tool takes one, comes with its command from the make include
set_cts_config -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis {*}$tree_options -apply_ndr none

# wide and double spaced trunk, from the pin to the tap
# the width tables of M6 and M7 skip twice the least width, so the trunk takes their next width
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing *2
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach buffer $trunk_buffers {
  assign_ndr -ndr clock_trunk -net [[[$buffer findITerm A] getNet] getName]
}

# srams on the register tree
# each macro gets a strong leaf buffer of its own for its 25 fF clock pin, placed beside the
# nearest leaf that clocks ungated flops and fed from the same net, so that the branch above
# carries one more input and no long wire
set sram_buffer BUFx12f_ASAP7_75t_SL
set leaf_buffers {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set root $net
  while {[set upstream [driver_of $root]] ne "" && [string match BUF* [[$upstream getMaster] getName]]} {
    set root [[$upstream findITerm A] getNet]
  }
  if {$root eq $clock_net && [driver_of $net] ne ""} {
    lappend leaf_buffers [driver_of $net]
  }
}
set sram_index 0
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [center $leaf] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set leaf [lindex $nearest 1]
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] clock_sram_buffer_$sram_index]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  puts [format "%s clk from %s, beside leaf %s %.1f um away" [$sram getName] [$buffer getName] [$leaf getName] \
    [expr {[lindex $nearest 0] / double($dbu)}]]
  incr sram_index
}
global_connect
detailed_placement

# constraints again with the tree in place
# the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -corner slow -digits 1

# timing repair
# flat timing at the top reads hold 4 to 6 ps worse than the block alone, so hold keeps 5 ps in hand
repair_design
repair_timing -setup
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_design_area

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
