source flow/settings.tcl
source flow/backend_setup.tcl

set eco_dir build/eco
read_db $build_dir/9_eco_shift.odb

set db [ord::get_db]
set block [ord::get_db_block]
set sequential_masters {^(SDFH|DFF|ICG|DLL|DHL|fakeram)}
set touched {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# database net of a cone input, or of a new net of the cone
proc cone_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      set port [$block findBTerm [lindex $args 0]]
      if {$port eq "NULL"} {
        error "no port [lindex $args 0] in the database"
      }
      set net [$port getNet]
    }
    pin {
      lassign $args inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name in the database"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "no pin $pin_name on $inst_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${inst_name}_$pin_name"]
        $iterm connect $net
      }
    }
    default {
      error "unknown net kind $kind"
    }
  }
  lappend ::touched [$net getName]
  return $net
}

# edits from the cones of the patched synthesis
set added 0
set registers {}
set reconnected {}
set channel [open $eco_dir/cones.txt]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  set words [split [string trim $line] " "]
  switch [lindex $words 0] {
    register -
    cell {
      set master [$db findMaster [lindex $words 1]]
      if {$master eq "NULL"} {
        error "no master [lindex $words 1]"
      }
      set inst [odb::dbInst_create $block $master [lindex $words 2]]
      if {$inst eq "NULL"} {
        error "cannot create [lindex $words 2]"
      }
      incr added
      if {[lindex $words 0] eq "register"} {
        lappend registers $inst
      }
    }
    connect {
      set inst [$block findInst [lindex $words 1]]
      set net [cone_net {*}[lrange $words 3 end]]
      [$inst findITerm [lindex $words 2]] connect $net
    }
    reconnect {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 1] in the database"
      }
      set iterm [$inst findITerm [lindex $words 2]]
      set old [$iterm getNet]
      set net [cone_net {*}[lrange $words 3 end]]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend reconnected [$old getName]
        lappend touched [$old getName]
      }
      $iterm connect $net
    }
  }
}
puts "patch: $added cells added, [llength $registers] of them registers, [llength $reconnected] pins reconnected"

# sweep
# gates whose outputs feed nothing after the reconnection go, and then the gates before them
set removed {}
set pending $reconnected
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [load_count $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && ![regexp $sequential_masters [[$driver getMaster] getName]]} {
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
        set dead 0
      }
    }
    if {$dead} {
      set inputs {}
      set outputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs [$iterm getNet]
        } else {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      lappend removed "[$driver getName] [[$driver getMaster] getName]"
      odb::dbInst_destroy $driver
      foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
          odb::dbNet_destroy $output
        }
      }
      foreach input $inputs {
        lappend touched $input
        lappend pending $input
      }
      continue
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "sweep: [llength $removed] dead cells removed"

set channel [open $eco_dir/removed_cells.txt w]
puts $channel [join $removed \n]
close $channel
set channel [open $eco_dir/touched_patch.txt w]
puts $channel [join [lsort -unique $touched] \n]
close $channel

write_db $eco_dir/1_patch.odb
