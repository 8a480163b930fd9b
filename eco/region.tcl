# nets that the earlier steps changed, from their lists
proc changed_nets {steps} {
  set names {}
  foreach step $steps {
    set channel [open build/eco/touched_$step.txt]
    foreach name [split [read $channel] \n] {
      if {$name ne ""} {
        lappend names $name
      }
    }
    close $channel
  }
  lsort -unique $names
}

# every other signal net is held, so that repair stays inside the changed region
proc hold_outside {names} {
  set inside [dict create]
  foreach name $names {
    dict set inside $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [dict exists $inside [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_held {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

proc placement_of_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# nets of new, moved and resized cells and of the given names lose their wires, and the names
# of those nets and of the changed cells are written for the next steps
proc destroy_changed_wires {before names step} {
  set block [ord::get_db_block]
  set counts [dict create added 0 moved 0 resized 0]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict incr counts added
    } else {
      lassign [dict get $before $name] location master
      set now_master [[$inst getMaster] getName]
      if {$location eq [$inst getLocation] && $master eq $now_master} {
        continue
      }
      if {$location ne [$inst getLocation]} {
        dict incr counts moved
      }
      if {$master ne $now_master} {
        dict incr counts resized
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  set destroyed 0
  set kept {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    lappend kept $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$step: [dict get $counts added] cells added, [dict get $counts resized] resized, [dict get $counts moved] moved;\
    wires of $destroyed nets destroyed"
  set channel [open build/eco/touched_$step.txt w]
  puts $channel [join $kept \n]
  close $channel
}
