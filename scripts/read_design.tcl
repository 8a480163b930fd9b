source flow/settings.tcl
set_thread_count $thread_count

# libraries at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $driver_library
# the SRAM view is in ns and pF, so it is read last to keep the units of the cells
read_liberty $sram_library

# design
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

# a clock tree has been built once the clock pin drives nothing but buffers and inverters
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clk port"
}
set clock_sinks_on_port 0
foreach iterm [[$clock_port getNet] getITerms] {
  set cell [get_lib_cells [[[$iterm getInst] getMaster] getName]]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    incr clock_sinks_on_port
  }
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built [expr {$clock_sinks_on_port == 0}]
}

# constraints and wires
source $platform_dir/setRC.tcl
# the clock runs on M5 and above, where the kit's blended clock value is far too resistive
set_wire_rc -clock -layer M5
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
read_sdc $sdc_file
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "SPEF $::env(SPEF)"
} elseif {[info exists ::env(DEF)]} {
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "ideal"
}
