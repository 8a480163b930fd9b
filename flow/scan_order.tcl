set dbu [[ord::get_db_block] getDefUnits]
set band [expr {round(4 * 0.27 * $dbu)}]
set tile [expr {round(15.0 * $dbu)}]
set sync_first_stage {_sync\.stage1\y}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order in bands, from the south, of items {x y payload}
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# chain order
# flops that share a clock net follow each other, so that most shift paths start and end on one
# branch of the tree and need no hold buffers, and ungated flops are grouped by tile for the same reason
proc chain_order {flops band tile} {
  set groups {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set key [$net getName]
    if {[llength [$net getBTerms]]} {
      lassign [center $flop] x y
      lappend key [expr {$x / $tile}] [expr {$y / $tile}]
    }
    dict lappend groups $key $flop
  }
  set group_items {}
  dict for {key members} $groups {
    set x 0
    set y 0
    set items {}
    foreach flop $members {
      lassign [center $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
      lappend items [list $flop_x $flop_y $flop]
    }
    set count [llength $members]
    lappend group_items [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $items $band]]
  }
  concat {*}[serpentine $group_items [expr {2 * $tile}]]
}

# a chain never ends on the first stage of a synchronizer, so the last flop that is not one moves to the end
proc off_synchronizer {flops} {
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [regexp $::sync_first_stage [[lindex $flops $last] getName]]} {
    incr last -1
  }
  concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]
}
