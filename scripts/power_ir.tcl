source flow/settings.tcl
# the verdict must follow the tool's own messages in the log, also when the tool stops
fconfigure stdout -buffering line

proc fail {message} {
  puts "POWER IR FAIL: $message"
  exit 1
}

# a layout before routing has no SPEF, and its wires are then estimated from placement
foreach name {DEF SPEF SDC} {
  if {$name eq "SPEF" && [info exists ::env(SPEF)] && $::env(SPEF) eq "placement"} {
    continue
  }
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
set limit 3.0
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne ""} {
  set limit $::env(LIMIT)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a percentage"
}
set output_dir build/power_ir
if {[info exists ::env(OUTPUT_DIR)] && $::env(OUTPUT_DIR) ne ""} {
  set output_dir $::env(OUTPUT_DIR)
}
file mkdir $output_dir

# typical corner
# the SRAM has one view only, at the same 0.7 V as the TT cells
set supply_voltage 0.7
if {[catch {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach library [concat $slow_libraries [list $driver_library]] {
    read_liberty [string map {_SS_ _TT_} $library]
  }
  read_liberty $sram_library
} error]} {
  fail "cannot read the libraries: $error"
}

# layout, constraints and wires
# the kit's RC file leaves out M8 and M9, which take the values of the layout's own setup
set ::clock_tree_built 1
if {[catch {
  read_def $::env(DEF)
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  read_sdc $::env(SDC)
  if {$::env(SPEF) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
} error]} {
  fail "cannot read the layout: $error"
}

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  fail "$::env(SDC) defines no clock clk"
}
set period [get_property $clock period]

# switching activity
# every input and data net toggles in 10% of the clock cycles and is high half the time, and the
# power analysis then takes every clock gate as enabled, so gated clocks toggle as the clock does
set activity 0.1
set_power_activity -input -activity $activity -duty 0.5
set_power_activity -global -activity $activity -duty 0.5

puts "$::env(DEF): typical corner at $supply_voltage V, wires SPEF $::env(SPEF), constraints $::env(SDC)"
puts [format "clock clk: period %.1f ps, propagated" $period]
puts "activity: $activity toggles per clock cycle and duty 0.5 on every input and data net, clock gates always enabled"

# power by group
set power_file $output_dir/power.json
if {[catch {
  report_power -digits 4
  report_power -format json -digits 6 > $power_file
} error]} {
  fail "power analysis stopped: $error"
}
package require json
set in [open $power_file]
set power [json::json2dict [read $in]]
close $in
set group_names {Clock clock Sequential sequential Combinational combinational Macro macro}
puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach {key name} [concat $group_names Total total] {
  if {![dict exists $power $key total]} {
    fail "the power report has no $name group"
  }
  set row [dict get $power $key]
  puts [format "%-14s %10.3f %10.3f %10.3f %10.3f mW" $name {*}[lmap part {internal switching leakage total} {
    expr {[dict get $row $part] * 1e3}
  }]]
}
set total_power [expr {[dict get $power Total total] * 1e3}]
if {!($total_power > 0)} {
  fail "total power is $total_power mW"
}

# every SRAM must draw power of its own
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {![llength $srams]} {
  fail "no $sram_master in the layout"
}
set sram_powers {}
foreach sram $srams {
  set row [sta::instance_power [get_cells $sram] [sta::cmd_scene]]
  lappend sram_powers [expr {[lindex $row 3] * 1e3}]
}
set lowest_sram [tcl::mathfunc::min {*}$sram_powers]
puts [format "%d SRAMs: %.3f to %.3f mW each" [llength $srams] $lowest_sram [tcl::mathfunc::max {*}$sram_powers]]
if {!($lowest_sram > 0)} {
  fail "an SRAM draws $lowest_sram mW"
}

# voltage sources on the M9 supply pins
# the grid analysis ties a source only to nodes inside its square, and M9 has nodes only at its
# vias to M8, so each pin is fed at those vias (every 21.6 um along it), which is where a top's
# M9 strap lying on the pin is taken to be tied to the top's mesh
proc write_sources {net voltage file} {
  set count 0
  set out [open $file w]
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      set size [expr {min([$box getDX], [$box getDY]) / $::dbu}]
      puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
      incr count
    }
  }
  close $out
  return $count
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# static ir drop
set failures {}
set drops {}
foreach {net voltage} [list $supply_net $supply_voltage $ground_net 0.0] {
  set source_file $output_dir/[string tolower $net].vsrc
  set sources [write_sources $net $voltage $source_file]
  if {!$sources} {
    lappend failures "$net has no via from M8 to its M9 pins"
    continue
  }
  puts "$net: $sources sources on its M9 pins, at its vias to M8"

  if {[catch {set_pdnsim_net_voltage -net $net -voltage $voltage} error]} {
    lappend failures "$net: $error"
    continue
  }
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} error]
  set text [utl::teeStringEnd]
  if {$status || ![string match "*All shapes on net $net are connected*" $text]} {
    set pins [regexp -all {PSM-0039} $text]
    set shapes [regexp -all {PSM-0038} $text]
    lappend failures "$net grid is not connected ($pins instance supply pins and $shapes shapes cut off)"
    continue
  }

  set voltage_file $output_dir/[string tolower $net].voltage.csv
  file delete $voltage_file
  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file} error]
  set text [utl::teeStringEnd]
  if {$status} {
    lappend failures "$net analysis stopped: $error"
    continue
  }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $text -> worst_drop]
      || ![string is double -strict $worst_drop]} {
    lappend failures "$net analysis reported no worst drop"
    continue
  }

  # location of the worst instance supply pin
  set worst_voltage ""
  set points 0
  if {![catch {open $voltage_file} in]} {
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] inst_name terminal layer x y pin_voltage
      incr points
      set pin_drop [expr {abs($voltage - $pin_voltage)}]
      if {$worst_voltage eq "" || $pin_drop > $worst_pin_drop} {
        set worst_pin_drop $pin_drop
        set worst_voltage $pin_voltage
        set worst_place [format "%s (%.2f, %.2f) %s" $inst_name $x $y $layer]
      }
    }
    close $in
  }
  if {!$points} {
    lappend failures "$net analysis wrote no instance voltages"
    continue
  }

  set percent [expr {100.0 * $worst_drop / $supply_voltage}]
  puts [format "%s drop: %.2f mV (%.3f%% of %.2f V), worst instance pin %.2f mV at %s" $net \
    [expr {$worst_drop * 1e3}] $percent $supply_voltage [expr {$worst_pin_drop * 1e3}] $worst_place]
  lappend drops [format "%s %.2f%%" $net $percent]
  if {$percent > $limit} {
    lappend failures [format "%s drop %.2f%% (%.1f mV) is above %s%%" $net $percent [expr {$worst_drop * 1e3}] $limit]
  }
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts [format "POWER IR PASS: %s, at most %s%%, total power %.2f mW at the typical corner" [join $drops ", "] $limit $total_power]
