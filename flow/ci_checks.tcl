source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/2_global_place.odb

set failures {}

# constraints that match nothing
# each query of the constraints is watched while they are read, so that an empty match fails
# here instead of passing as a warning
namespace eval watched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::watched::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::watched::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "constraint query matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::watched::$query ::$query
}

# unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup:\n$setup_report"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CI FLOW FAIL: $failure"
  }
  puts "CI FLOW FAIL: [llength $failures] findings"
  exit 1
}
puts "CI FLOW PASS: constraints, endpoints, [llength $macros] macros and supplies"
