source flow/settings.tcl

# trial builds may set another source folder, output folder, TRF depth or effort
set rtl_dir rtl
set trf_depth {}
foreach {name value} $argv {
  set $name $value
}

set_thread_count $thread_count

# libraries
foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $driver_library
# the SRAM view is in ns and pF, so it is read last to keep the units of the cells
read_liberty $sram_library
set_dont_use $synth_dont_use_cells

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

# sources
set sources [list $rtl_dir/tex_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ni {tex_pkg.sv fakeram7_128x64.sv}} {
    lappend sources $file
  }
}
set parameters {}
if {$trf_depth ne {}} {
  lappend parameters -parameter TRF_DEPTH=$trf_depth
}
read_rtl -top $design {*}$parameters {*}$sources

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

# clock gates that reset or test hold open would otherwise go
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_SL"]

# inner stages guide the equivalence proof and leave the netlist as it is
synthesize -effort $synth_effort -stages $synth_dir/stages

file mkdir $synth_dir
report_results > $synth_dir/results.txt
report_cell_usage > $synth_dir/cell_usage.txt
report_checks -path_count 20 > $synth_dir/paths.txt
write_netlist -flat -paths $synth_dir/$design.v

# cells by unit
set units {u_front u_control u_cache u_datapath u_apb}
foreach unit [concat $units other macros] {
  set count($unit) 0
  set area($unit) 0.0
}
foreach cell [get_cells *] {
  set unit other
  regexp {^([^./]+)[./]} [get_full_name $cell] -> unit
  if {$unit ni $units} {
    set unit other
  }
  if {[get_property $cell is_macro]} {
    set unit macros
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $synth_dir/cells.txt w]
puts $report [format "%-12s %8s %12s" unit cells area_um2]
set total_count 0
set total_area 0.0
foreach unit [concat $units other macros] {
  puts $report [format "%-12s %8d %12.2f" $unit $count($unit) $area($unit)]
  incr total_count $count($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-12s %8d %12.2f" total $total_count $total_area]
close $report
