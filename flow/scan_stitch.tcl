source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/3_place.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
source flow/scan_order.tcl

proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk { lappend core_flops $inst }
    apb_pclk { lappend apb_flops $inst }
    default { error "scan flop [$inst getName] is clocked from '$root'" }
  }
}
set chain_count 8
set flop_count [expr {[llength $core_flops] + [llength $apb_flops]}]
puts "scan flops: [llength $core_flops] on clk, [llength $apb_flops] on apb_pclk"

# chain lengths
# chain 7 opens with the apb_pclk flops, so it takes that many fewer clk flops
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set core_share($chain) $length($chain)
}
set core_share(7) [expr {$length(7) - [llength $apb_flops]}]

# chains by location
# four columns from west to east, each cut into a north chain 2c and a south chain 2c + 1,
# so chain 7 covers the southeast corner beside the apb flops and the scan pins
set by_x [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [center $flop] 0] $flop }]]
set start 0
for {set column 0} {$column < $chain_count / 2} {incr column} {
  set north [expr {2 * $column}]
  set south [expr {2 * $column + 1}]
  set size [expr {$core_share($north) + $core_share($south)}]
  set members [lmap item [lrange $by_x $start [expr {$start + $size - 1}]] { lindex $item 1 }]
  incr start $size
  set by_y [lmap item [lsort -integer -index 0 [lmap flop $members { list [lindex [center $flop] 1] $flop }]] { lindex $item 1 }]
  set chain_flops($south) [chain_order [lrange $by_y 0 [expr {$core_share($south) - 1}]] $band $tile]
  set chain_flops($north) [chain_order [lrange $by_y $core_share($south) end] $band $tile]
}

# chain ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops($chain) [off_synchronizer $chain_flops($chain)]
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc add_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set margin [$block getDefUnits]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  list $x $y
}

# stitch
set port_buffer BUFx2_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [add_cell $port_buffer scan_in_buffer_$chain [pin_location [$scan_in getName]]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [new_net scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  set order $chain_flops($chain)
  if {$chain == 7} {
    # the lockup latch must not hang on a synchronizer's first stage either
    set order [concat [off_synchronizer [chain_order $apb_flops $band $tile]] $order]
  }

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  set position 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $chain_file "$position [$flop getName] [expr {$position % 2}]"
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    incr position

    # the lockup latch holds the last apb_pclk bit through the high phase of its clock,
    # so the first clk flop samples it without a race between the two trees
    if {$chain == 7 && $position == [llength $apb_flops]} {
      set latch [add_cell $lockup_master scan_lockup_latch [center $flop]]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
      set previous [new_net scan_lockup_latch_q]
      [$latch findITerm Q] connect $previous
      puts $chain_file "latch [$latch getName]"
    }
  }

  # scan_out keeps its port buffer, whose tie-low input gives way to the chain
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set driver [add_cell $port_buffer scan_out_buffer_$chain [pin_location "scan_out\[$chain\]"]]
    [$driver findITerm Y] connect $out_net
  }
  set old_input [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  if {$old_input ne "NULL" && [llength [$old_input getITerms]] == 1 && ![llength [$old_input getBTerms]]} {
    set tie [[lindex [$old_input getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_input
  }
  puts $chain_file "end scan_out\[$chain\] [expr {$position % 2}]"
  puts "chain $chain: [llength $order] flops"
}
close $chain_file

# scan enable tree
# repair after the swap to scan flops has buffered the enable, and its widest net is reported
set scan_enable_nets 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr scan_enable_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $scan_enable_nets nets, at most $widest loads on one"

# legal placement
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/4_scan.v
