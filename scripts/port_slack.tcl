source flow/settings.tcl

proc fail {message} {
  puts "PORT SLACK FAIL: $message"
  exit 1
}

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$mode ni {func shift} || $corner ni {ss ff}} {
  fail "no such mode or corner: $mode $corner"
}
set sdc_file constraints/$mode.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# interfaces by port name
# clocks, resets and the two test pins are held by case analysis or bounded on their own,
# so they belong to no interface
set interfaces {
  sc   {sc_*}
  l2   {l2_*}
  apb  {apb_*}
  scan {scan_in* scan_out*}
}
set excluded [list clk rst_n apb_pclk apb_presetn scan_en test_mode $supply_net $ground_net]

# libraries of one corner
# the SRAM has a typical view only, so it is the same at both corners
set corner_tag _[string toupper $corner]_
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach library [concat $slow_libraries [list $driver_library]] {
    read_liberty [string map [list _SS_ $corner_tag] $library]
  }
  read_liberty $sram_library
} error]} {
  fail "cannot read the libraries: $error"
}

# design, constraints and wires
set ::clock_tree_built 1
if {[catch {
  if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
    set design_file $::env(DEF)
  } elseif {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $design
    set design_file $::env(NETLIST)
  } else {
    error "neither DEF nor NETLIST is set"
  }
  read_sdc $sdc_file
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "SPEF $::env(SPEF)"
  } else {
    set wires ideal
  }
} error]} {
  fail "cannot read the design: $error"
}

# edge of the die nearest to a pin
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
proc pin_place {port} {
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    west [expr {$x - [$::die xMin]}] east [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  set edge ""
  foreach {name distance} $distances {
    if {$edge eq "" || $distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  list $edge [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}
set placed [expr {[info exists ::env(DEF)]}]

# worst slack of the paths from or to a set of ports, empty when none is timed, and the clocks
# that capture them
proc worst_slack {delay direction ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 $direction $ports] {
    set slack [expr {[$path slack] * 1e12}]
    if {[$path target_clk] ne "NULL"} {
      lappend ::clocks [get_property [$path target_clk] name]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ::worst_pin [get_full_name [$path pin]]
    }
  }
  return $worst
}

puts "$design_file: $mode mode at $corner, wires $wires, constraints $sdc_file"
puts [format "%-5s %-4s %5s %-18s %-12s %9s %9s  %s" interface side ports "edge, span (um)" clock setup hold "worst setup endpoint"]
set failures {}
set assigned {}
foreach {interface patterns} $interfaces {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_name $port] ni $::excluded} {
        lappend ports $port
      }
    }
  }
  foreach {side direction} {in input out output} {
    set side_ports {}
    foreach port $ports {
      if {[get_property $port direction] eq $direction} {
        lappend side_ports $port
      }
    }
    if {![llength $side_ports]} {
      lappend failures "no $side ports of $interface"
      continue
    }
    foreach port $side_ports {
      lappend assigned [get_full_name $port]
    }

    # edges with the span of the pins along each, in um
    set edge_text unplaced
    if {$placed} {
      set spans {}
      foreach port $side_ports {
        lassign [pin_place [$block findBTerm [get_full_name $port]]] edge x y
        set along [expr {$edge in {south north} ? $x : $y}]
        if {[dict exists $spans $edge]} {
          lassign [dict get $spans $edge] low high
          dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
        } else {
          dict set spans $edge [list $along $along]
        }
      }
      set edge_text {}
      dict for {edge span} $spans {
        lappend edge_text [format "%s %.1f-%.1f" $edge {*}$span]
      }
      set edge_text [join $edge_text ", "]
    }

    set ::clocks {}
    set from_to [expr {$side eq "in" ? "-from" : "-to"}]
    set setup [worst_slack max $from_to $side_ports]
    set setup_pin [expr {$setup eq "" ? "" : $::worst_pin}]
    set hold [worst_slack min $from_to $side_ports]
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack eq ""} {
        lappend failures "no $check path $side the $interface ports"
      } elseif {$slack < 0} {
        lappend failures [format "%s %s %s slack %.1f ps" $interface $side $check $slack]
      }
    }
    set clock_text none
    if {[llength $::clocks]} {
      set clock_text [join [lsort -unique $::clocks] /]
    }
    set texts {}
    foreach slack [list $setup $hold] {
      if {$slack eq ""} {
        lappend texts none
      } else {
        lappend texts [format %+.1f $slack]
      }
    }
    puts [format "%-5s %-4s %5d %-18s %-12s %9s %9s  %s" $interface $side [llength $side_ports] $edge_text \
      $clock_text {*}$texts $setup_pin]
  }
}

# every port of the block must fall into an interface or the excluded list
set loose {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $assigned && $name ni $excluded} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  lappend failures "ports of no interface: [join [lrange $loose 0 4] {, }]"
}

# clock arrival at the register and macro clock pins, latest and earliest
sta::find_timing 1
foreach clock [all_clocks] {
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$latest eq ""} {
    lappend failures "no register clock pin of [get_name $clock] has an arrival"
    continue
  }
  puts [format "clock %s: period %.1f ps, insertion %.1f ps, skew %.1f ps" [get_name $clock] \
    [get_property $clock period] $latest [expr {$latest - $earliest}]]
}

# clock entry
if {$placed} {
  lassign [pin_place [$block findBTerm clk]] edge x y
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set vertical [expr {$y < $height / 2 ? "south" : "north"}]
  set horizontal [expr {$x < $width / 2 ? "west" : "east"}]
  set corner_x [expr {$horizontal eq "west" ? 0 : $width}]
  set corner_y [expr {$vertical eq "south" ? 0 : $height}]
  puts [format "clock entry: clk at %.3f %.3f um on the %s edge, %.1f um from the %s%s corner" $x $y $edge \
    [expr {abs($x - $corner_x) + abs($y - $corner_y)}] $vertical $horizontal]
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "PORT SLACK PASS: $mode mode at $corner"
