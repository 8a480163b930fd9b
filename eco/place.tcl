source flow/settings.tcl
source flow/backend_setup.tcl

set eco_dir build/eco
read_db $eco_dir/1_patch.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
source flow/scan_order.tcl
set touched {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# new cells
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new_cells $inst
  }
}
puts "new cells: [llength $new_cells]"

# each new cell goes to the centroid of the placed pins that it connects to, and cells that see
# only other new cells wait for them
remove_fillers
set unplaced $new_cells
set placed_now {}
while {[llength $unplaced]} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [center $other] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      lappend placed_now [list $inst [expr {$x / $count}] [expr {$y / $count}]]
    } else {
      lappend waiting $inst
    }
  }
  if {![llength $placed_now]} {
    error "[llength $waiting] new cells connect to nothing placed"
  }
  foreach item $placed_now {
    lassign $item inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}

# legal places for the new cells alone
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}

# new flops
set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

# scan enable from the nearest flop's branch of the enable tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend flops $inst
  }
}
proc nearest {inst candidates} {
  set location [center $inst]
  set best ""
  foreach candidate $candidates {
    set gap [distance $location [center $candidate]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate]
    }
  }
  lindex $best 1
}
foreach flop $new_flops {
  set neighbour [nearest $flop $flops]
  set enable [[$neighbour findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  lappend touched [$enable getName]
}

# clock from the nearest leaf of clk that no gate is above
set clock_net [[$block findBTerm clk] getNet]
set leaf_buffers {}
set seen {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf [driver_of $net]
  set root $net
  while {[set upstream [driver_of $root]] ne "" && [string match BUF* [[$upstream getMaster] getName]]} {
    set root [[$upstream findITerm A] getNet]
  }
  if {$root eq $clock_net && $leaf ne ""} {
    lappend leaf_buffers $leaf
  }
}
foreach flop $new_flops {
  set leaf [nearest $flop $leaf_buffers]
  set net [[$leaf findITerm Y] getNet]
  [$flop findITerm CLK] connect $net
  lappend touched [$net getName]
  puts "[$flop getName]: clock from leaf [$leaf getName] at [format %.1f [expr {[distance [center $flop] [center $leaf]] / double($dbu)}]] um"
}

# scan chains
# each new flop joins one of the shortest chains between the two neighbours that it lengthens least
set chain_file $build_dir/scan_chains_cts.txt
set channel [open $chain_file]
set chains {}
foreach line [split [read $channel] \n] {
  set words [split [string trim $line] " "]
  switch -regexp -- [lindex $words 0] {
    ^chain$ {
      set index [lindex $words 1]
      lappend chains $index
      set header($index) [lrange $words 0 3]
      set items($index) {}
    }
    ^latch$ {
      lappend items($index) [list latch [lindex $words 1]]
    }
    ^[0-9]+$ {
      set flop [$block findInst [lindex $words 1]]
      if {$flop eq "NULL"} {
        error "scan flop [lindex $words 1] of $chain_file is not in the design"
      }
      lappend items($index) [list flop $flop]
    }
  }
}
close $channel

proc chain_length {index} {
  llength [lsearch -all -index 0 $::items($index) flop]
}

foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap index $chains { chain_length $index }]]
  set location [center $flop]
  set best ""
  foreach index $chains {
    if {[chain_length $index] != $shortest} {
      continue
    }
    set list $items($index)
    for {set position 0} {$position < [llength $list] - 1} {incr position} {
      lassign [lindex $list $position] kind before
      lassign [lindex $list [expr {$position + 1}]] next_kind after
      if {$kind ne "flop" || $next_kind ne "flop"} {
        continue
      }
      set detour [expr {[distance [center $before] $location] + [distance $location [center $after]] \
        - [distance [center $before] [center $after]]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $index $position $before $after]
      }
    }
  }
  lassign $best detour index position before after

  # the shift net into the next flop, hold buffers and all, now feeds the new flop
  set shift_in [[$after findITerm SI] getNet]
  [$flop findITerm SI] connect $shift_in
  [$after findITerm SI] disconnect
  set shift_out [[$flop findITerm QN] getNet]
  if {$shift_out eq "NULL"} {
    set shift_out [odb::dbNet_create $block "eco_[$flop getName]_scan_qn"]
    [$flop findITerm QN] connect $shift_out
  }
  [$after findITerm SI] connect $shift_out
  lappend touched [$shift_in getName] [$shift_out getName]
  set items($index) [linsert $items($index) [expr {$position + 1}] [list flop $flop]]
  puts [format "%s: chain %d between %s and %s, %.1f um longer" [$flop getName] $index [$before getName] \
    [$after getName] [expr {$detour / double($dbu)}]]
}

set channel [open $eco_dir/scan_chains.txt w]
foreach index $chains {
  set length [chain_length $index]
  puts $channel "[join $header($index) " "] length $length"
  set position 0
  foreach item $items($index) {
    lassign $item kind inst
    if {$kind eq "latch"} {
      puts $channel "latch $inst"
      continue
    }
    puts $channel "$position [$inst getName] [expr {$position % 2}]"
    incr position
  }
  puts $channel "end scan_out\[$index\] [expr {$position % 2}]"
  puts "chain $index: $length flops"
}
close $channel

# nets of the new cells
foreach inst $new_cells {
  foreach net [signal_nets $inst] {
    lappend touched [$net getName]
  }
}
global_connect
check_placement -verbose

set channel [open $eco_dir/touched_place.txt w]
puts $channel [join [lsort -unique $touched] \n]
close $channel

write_db $eco_dir/2_place.odb
