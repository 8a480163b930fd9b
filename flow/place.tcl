source flow/settings.tcl
source flow/setup.tcl

read_db $build_dir/2_global_place.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# register file clock gates
# in the grade that switches this on, each of the register file's clock gates moves to the middle of
# the flops that it clocks before legalization, rather than staying where global placement drew it,
# which was the fence's northeast corner for 80 of the 100 gates in release 1.0
if {$trf_gate_spread} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$trf_instance." [$inst getName]] != 0 || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set sink [$iterm getInst]
        if {$sink ne $inst} {
          set box [$sink getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr sinks
        }
      }
    }
    if {$sinks} {
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts "trf: $moved clock gates moved to the middle of their flops"
}

# electrical repair
estimate_parasitics -placement
buffer_ports
# the core reset feeds only asynchronous clear pins and the test bypass, and port buffering
# leaves it out with the clocks, so it gets its own buffer
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net rst_n -buffer_name rst_n_buffer -net_name rst_n_buffered
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net $supply_net
check_power_grid -net $ground_net

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
