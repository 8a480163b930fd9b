source flow/settings.tcl
source flow/backend_setup.tcl

read_db $build_dir/4_scan.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
source flow/scan_order.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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
# each macro gets a strong buffer of its own beside its 25 fF clock pin, because a long wire into
# that pin is estimated at up to twice its extracted delay, and the hold repair pads every input of
# the macro for the difference. The buffer hangs on the branch of the nearest leaf that clocks
# ungated flops, as far up as it takes for the macro's clock to come no later than the mean clock
# of the registers that drive its inputs, so that skew does not add to the padding for the macro's
# 50 ps hold time.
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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

estimate_parasitics -placement
set sram_index 0
# in the grade that bounds it, no macro climbs to a level whose clock comes more than the bound
# before the latest register clock, since the macro's pin counts in the tree's skew
if {$sram_skew_bound ne ""} {
  set latest_arrival 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set latest_arrival [expr {max($latest_arrival, [get_property $pin arrival_max_rise])}]
  }
  puts [format "latest register clock %.1f ps, no macro clock before %.1f ps" $latest_arrival \
    [expr {$latest_arrival - $sram_skew_bound}]]
}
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
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] clock_sram_buffer_$sram_index]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net

  set sram_cell [get_cells [$sram getName]]
  set sram_clock [get_pins -of_objects $sram_cell -filter "is_register_clock == 1"]
  set writers [get_fanin -to [get_pins -of_objects $sram_cell -filter "direction == input && is_register_clock == 0"] \
    -startpoints_only -flat]
  set writer_arrival [mean_arrival $writers]

  # climb the branch from the leaf towards the trunk
  set level 0
  set feed [[$leaf findITerm A] getNet]
  while {1} {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property $sram_clock arrival_max_rise]
    set upstream [driver_of $feed]
    if {$sram_skew_bound ne "" && $level > 0 && $arrival < $latest_arrival - $sram_skew_bound} {
      [$buffer findITerm A] disconnect
      set feed $lower_feed
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set arrival [get_property $sram_clock arrival_max_rise]
      incr level -1
      break
    }
    if {$arrival <= $writer_arrival || $upstream eq "" || [string match clock_trunk_* [$upstream getName]]} {
      break
    }
    set lower_feed $feed
    [$buffer findITerm A] disconnect
    set feed [[$upstream findITerm A] getNet]
    incr level
  }
  puts [format "%s clk from %s, %d levels above leaf %s: %.1f ps, its %d writers %.1f ps" [$sram getName] \
    [$buffer getName] $level [$leaf getName] $arrival [llength $writers] $writer_arrival]
  incr sram_index
}
estimate_parasitics -placement

# apb_pclk delay line
# shift mode pulses both clocks in phase, and the apb_pclk tree is far shallower than that of clk,
# so its registers would launch well ahead of the clk registers that they feed and every such path
# would be padded for hold. Buffers between its port and its root bring its mean arrival to that of clk.
set delay_buffer BUFx2_ASAP7_75t_L
set clock_arrival [mean_arrival [all_registers -clock [get_clocks clk] -clock_pins]]
set apb_pins [all_registers -clock [get_clocks apb_pclk] -clock_pins]
set apb_arrival [mean_arrival $apb_pins]
set apb_net [$block findNet apb_pclk]
set apb_root [lindex [$apb_net getITerms] 0]
set delay_buffers {}
set step 0.0
while {$clock_arrival - $apb_arrival > $step / 2} {
  set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] clock_delay_buffer_[llength $delay_buffers]]
  $buffer setLocation {*}[[$apb_root getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block clock_delay_[llength $delay_buffers]]
  $output_net setSigType CLOCK
  foreach iterm [$apb_net getITerms] {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $apb_net
  [$buffer findITerm Y] connect $output_net
  lappend delay_buffers $buffer
  estimate_parasitics -placement
  set previous $apb_arrival
  set apb_arrival [mean_arrival $apb_pins]
  set step [expr {$apb_arrival - $previous}]
  if {$step <= 0} {
    error "a delay buffer on apb_pclk left its mean arrival at [format %.1f $apb_arrival] ps"
  }
}
puts [format "apb_pclk delay line: %d buffers, mean arrival %.1f ps against %.1f ps for clk" [llength $delay_buffers] \
  $apb_arrival $clock_arrival]
if {[llength $delay_buffers]} {
  set_dont_touch [get_cells clock_delay_buffer_*]
}

# scan chains by leaf
# the chains were stitched before the tree, when a gated branch was still one net and ungated flops
# were grouped by tile, so about one shift in six ran between two leaves of one gate, across their
# skew. Each chain keeps its flops, its ends, its lockup latch and its order of gates and tiles,
# and the flops under each gate or in each tile are ordered again by leaf.
set chain_file $build_dir/scan_chains.txt
set channel [open $chain_file]
set indices {}
foreach line [split [read $channel] \n] {
  lassign [split [string trim $line]] first second
  switch -regexp -- $first {
    ^chain$ {
      set index $second
      lappend indices $index
      set head($index) {}
      set body($index) {}
    }
    ^latch$ {
      set head($index) $body($index)
      set body($index) {}
    }
    ^[0-9]+$ {
      set flop [$block findInst $second]
      if {$flop eq "NULL"} {
        error "scan flop $second of $chain_file is not in the design"
      }
      lappend body($index) $flop
    }
  }
}
close $channel
if {[llength $indices] != 8} {
  error "$chain_file holds [llength $indices] chains"
}

# clock gate above a flop, or the tile of an ungated one, as the stitch grouped them
proc gate_key {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]]} {
    lassign [center $flop] x y
    return [list [$net getName] [expr {$x / $::tile}] [expr {$y / $::tile}]]
  }
  [driver_of $net] getName
}

# each run of flops under one gate or tile, in the stitched order, ordered again by leaf
proc leaf_order {flops} {
  set order {}
  set run {}
  set run_key ""
  foreach flop $flops {
    set key [gate_key $flop]
    if {$key ne $run_key && [llength $run]} {
      lappend order {*}[chain_order $run $::band $::tile]
      set run {}
    }
    set run_key $key
    lappend run $flop
  }
  concat $order [chain_order $run $::band $::tile]
}

# shift input to another net, noting a buffer that repair put on the old one
proc reconnect {iterm net} {
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    lappend ::stale_buffers $driver
  }
  $iterm disconnect
  $iterm connect $net
}

set stale_buffers {}
set channel [open $build_dir/scan_chains_cts.txt w]
foreach index $indices {
  set head_order {}
  set latch ""
  if {[llength $head($index)]} {
    set head_order [off_synchronizer [leaf_order $head($index)]]
    set latch [$block findInst scan_lockup_latch]
  }
  set order [concat $head_order [off_synchronizer [leaf_order $body($index)]]]
  set previous [[[lindex [concat $head($index) $body($index)] 0] findITerm SI] getNet]

  puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $order]"
  set position 0
  foreach flop $order {
    reconnect [$flop findITerm SI] $previous
    puts $channel "$position [$flop getName] [expr {$position % 2}]"
    set previous [[$flop findITerm QN] getNet]
    incr position
    if {$latch ne "" && $position == [llength $head_order]} {
      reconnect [$latch findITerm D] $previous
      set previous [[$latch findITerm Q] getNet]
      puts $channel "latch [$latch getName]"
    }
  }
  set out_buffer [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  reconnect [$out_buffer findITerm A] $previous
  puts $channel "end scan_out\[$index\] [expr {$position % 2}]"
}
close $channel

# buffers of the old shift nets that now drive nothing
set removed 0
foreach buffer [lsort -unique $stale_buffers] {
  set net [[$buffer findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan chains ordered again by leaf, $removed buffers of the old order removed"
global_connect
detailed_placement

# port registers
# the port budgets count from the mean clock arrival of the registers on port paths, the ends of
# the scan chains among them, and sign-off holds each of them within 5% of the period of that mean.
# A port register that the tree clocks further than half that from the mean moves to the nearby
# ungated leaf whose clock is nearest the mean, since extraction moves a leaf some ps against the
# placement estimate.
set period [get_property [get_clocks clk] period]
set port_bound [expr {$port_skew_share * $period}]
set port_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|rst_n|apb_pclk|apb_presetn|scan_en|test_mode)$} [get_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs [all_outputs]
set port_pins [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
  [get_fanin -to $port_outputs -startpoints_only -flat]]
set port_flops [dict create]
foreach pin $port_pins {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    dict set port_flops [$inst getName] $inst
  }
}

# ungated leaves and the mean clock of their sinks
proc on_register_tree {net} {
  while {[set driver [driver_of $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  expr {$net eq $::clock_net}
}
set leaf_arrival [dict create]
set leaf_place [dict create]
foreach leaf $leaf_buffers {
  set net [[$leaf findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [get_pins [[$iterm getInst] getName]/CLK]
    }
  }
  if {[llength $sinks]} {
    dict set leaf_arrival [$net getName] [mean_arrival $sinks]
    dict set leaf_place [$net getName] [center $leaf]
  }
}

proc port_skew_outliers {flops bound} {
  set pins {}
  set names {}
  dict for {name inst} $flops {
    if {[on_register_tree [[$inst findITerm CLK] getNet]]} {
      lappend pins [get_pins $name/CLK]
      lappend names $name
    }
  }
  set mean [mean_arrival $pins]
  set outliers {}
  foreach pin $pins name $names {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > $bound} {
      lappend outliers [list $name $offset]
    }
  }
  list $mean $outliers
}

lassign [port_skew_outliers $port_flops $port_bound] port_mean outliers
puts [format "port registers: %d, mean clock %.1f ps, %d beyond %.1f ps" [dict size $port_flops] $port_mean \
  [llength $outliers] $port_bound]
set moved 0
foreach outlier $outliers {
  lassign $outlier name offset
  set inst [dict get $port_flops $name]
  set best ""
  dict for {net arrival} $leaf_arrival {
    lassign [center $inst] x y
    lassign [dict get $leaf_place $net] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $port_leaf_reach * $dbu} {
      continue
    }
    set gap [expr {abs($arrival - $port_mean)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq "" || [lindex $best 0] >= abs($offset)} {
    puts [format "  %s %+.1f ps: no nearer leaf within %.0f um" $name $offset $port_leaf_reach]
    continue
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect [$block findNet [lindex $best 1]]
  puts [format "  %s %+.1f ps: to leaf %s, %+.1f ps" $name $offset [lindex $best 1] \
    [expr {[dict get $leaf_arrival [lindex $best 1]] - $port_mean}]]
  incr moved
}
estimate_parasitics -placement
lassign [port_skew_outliers $port_flops $port_bound] port_mean outliers
puts [format "port registers: %d moved, mean clock %.1f ps, %d beyond %.1f ps" $moved $port_mean \
  [llength $outliers] $port_bound]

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
