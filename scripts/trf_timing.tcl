if {[catch {source scripts/read_design.tcl} error]} {
  puts "TRF TIMING FAIL: cannot read the design: $error"
  exit 1
}

# register file flops, under u_datapath.u_trf in a flat netlist or u_datapath/u_trf in a hierarchical one
set prefixes [list "$trf_instance." "[string map {. /} $trf_instance]/"]
foreach prefix $prefixes {
  set found($prefix) {}
}
foreach cell [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      lappend found($prefix) $cell
    }
  }
}
set trf_cells {}
foreach prefix $prefixes {
  if {[llength $found($prefix)] > [llength $trf_cells]} {
    set trf_prefix $prefix
    set trf_cells $found($prefix)
  }
}
if {![llength $trf_cells]} {
  puts "TRF TIMING FAIL: no register under [join $prefixes { or }] in $design_file"
  exit 1
}
set write_pins [get_pins -quiet -of_objects $trf_cells -filter "direction == input && is_register_clock == 0"]
set read_pins [get_pins -quiet -of_objects $trf_cells -filter "is_register_clock == 1"]

# worst setup path into and out of the register file
set figures {}
set missing {}
foreach {kind direction pins} [list writes -to $write_pins reads -from $read_pins] {
  set worst ""
  if {[llength $pins]} {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 $direction $pins] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
  }
  if {$worst eq ""} {
    lappend missing $kind
    continue
  }
  set path_pins [lreverse [[$worst path] pins]]
  set start [lindex $path_pins 0]
  foreach pin $path_pins {
    if {[get_property $pin is_register_clock]} {
      set start $pin
    }
  }
  puts "$kind: worst path from [get_full_name $start] to [get_full_name [$worst pin]]"
  lappend figures [format "%s %.1f ps" $kind [expr {[$worst slack] * 1e12}]]
}

puts "$design_file: [llength $trf_cells] register file flops under [string range $trf_prefix 0 end-1], wires $wires, clock [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
if {[llength $missing]} {
  puts "TRF TIMING FAIL: no constrained path for [join $missing { and }] of the register file[expr {[llength $figures] ? ", [join $figures {, }]" : ""}]"
  exit 1
}
puts "TRF TIMING PASS: worst setup slack of [join $figures {, }], slow corner"
