source flow/settings.tcl
set_thread_count $thread_count

proc fail {message} {
  puts "VIEW TIMING FAIL: $message"
  exit 1
}

foreach name {VIEW_SOURCE VIEW_CORNER FIGURES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$source ni {block flat netlist model} || $corner ni {ss ff} || $mode ni {func shift}} {
  fail "no such source, corner or mode: $source $corner $mode"
}
if {$mode eq "shift" && $source in {flat model}} {
  fail "the top's constraints are those of functional mode"
}

# interfaces with their clock, budget, load, inputs and outputs
# the grade's period and budgets come from the file that its own constraints read
source $grade_constraints
set interfaces [list \
  sc_req  clk      $sc_budget 4 {sc_req_valid sc_req_data[*]} {sc_req_ready} \
  sc_res  clk      $sc_budget 4 {sc_res_ready} {sc_res_valid sc_res_data[*]} \
  l2_req  clk      $l2_budget 8 {l2_req_ready} {l2_req_valid l2_req_data[*]} \
  l2_fill clk      $l2_budget 8 {l2_fill_valid l2_fill_id[*] l2_fill_beat[*] l2_fill_data[*]} {l2_fill_ready} \
  apb     apb_pclk 2500 4 {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}]
if {$mode eq "shift"} {
  lappend interfaces scan clk 4000 4 {scan_in[*]} {scan_out[*]}
}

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

# design
set ::clock_tree_built 1
if {[catch {
  switch $source {
    block {
      read_def $::env(DEF)
      read_spef $::env(SPEF)
      read_sdc $::env(SDC)
    }
    flat {
      read_def $::env(DEF)
      read_spef $::env(SPEF)
    }
    netlist {
      read_verilog $::env(NETLIST)
      link_design $design
      read_spef $::env(SPEF)
      read_sdc $::env(SDC)
    }
    model {
      read_lef $::env(LEF)
      read_liberty $::env(LIBERTY)
      read_verilog $::env(WRAPPER)
      link_design ${design}_wrapper
    }
  }
} error]} {
  fail "cannot read the $source views: $error"
}

set figures [open $::env(FIGURES) w]

# clock arrival at the reference register of the port budgets
proc arrival_at {clock pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

if {$source eq "block" && $mode eq "func"} {
  foreach clock {clk apb_pclk} {
    set reference [at_mean_arrival $clock]
    set pin_index [lsearch $reference -reference_pin]
    if {$pin_index < 0} {
      fail "the port budgets of $clock name no reference register"
    }
    set pin [lindex $reference $pin_index+1]
    lassign [arrival_at $clock $pin] early late
    puts $figures "latency $clock.early $early"
    puts $figures "latency $clock.late $late"
    puts "reference register of $clock: [get_full_name $pin], early $early ps, late $late ps"
  }
}

# insertion delay, latest and earliest arrival at the register and macro clock pins
if {$source in {block netlist}} {
  set latest ""
  set earliest ""
  set latest_early ""
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    foreach vertex [$pin vertices] {
      set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
      if {$late_path eq "NULL" || $early_path eq "NULL"} {
        fail "no arrival of clk at [get_full_name $pin]"
      }
      set late [expr {[$late_path arrival] * 1e12}]
      set early [expr {[$early_path arrival] * 1e12}]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
    }
  }
  puts $figures "insertion clk.latest [format %.1f $latest]"
  puts $figures "insertion clk.earliest [format %.1f $earliest]"
}

# the top's constraints around the flat block or its model
# the budgets count from the clock arrival at the block's reference register, so the top adds
# that arrival on its side of each port, and the derates come off the model, which holds the
# block's own
if {$source in {flat model}} {
  set block_figures {}
  if {[catch {open $::env(BLOCK_FIGURES)} handle]} {
    fail "cannot read the block's figures: $handle"
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 3} {
      dict set block_figures [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle

  create_clock -name clk -period $clock_period [get_ports clk]
  create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
  set_clock_groups -asynchronous -group clk -group apb_pclk
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  source constraints/common.sdc
  if {$source eq "model"} {
    unset_timing_derate
  }

  foreach {interface clock budget load inputs outputs} $interfaces {
    foreach name {early late} {
      if {![dict exists $block_figures $clock.$name]} {
        fail "the block's figures give no $name arrival of $clock"
      }
    }
    set early [dict get $block_figures $clock.early]
    set late [dict get $block_figures $clock.late]
    set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $inputs]
    set_input_delay -clock $clock -min $early [get_ports $inputs]
    set_output_delay -clock $clock -max [expr {$budget - $early}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {-$late}] [get_ports $outputs]
    set_load $load [get_ports $outputs]
  }
}

# worst port-path slacks by interface
proc worst_slack {delay direction ports} {
  set worst ""
  set filter {}
  if {$direction ne ""} {
    set filter [list $direction $ports]
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$filter] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {check delay} {setup max hold min} {
  set slack [worst_slack $delay "" ""]
  if {$slack eq ""} {
    fail "no $check path"
  }
  puts $figures "design $check [format %.1f $slack]"
}
foreach {interface clock budget load inputs outputs} $interfaces {
  foreach {side direction ports} [list in -from $inputs out -to $outputs] {
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack $delay $direction [get_ports $ports]]
      if {$slack eq ""} {
        fail "no $check path [string range $direction 1 end] the $interface ports"
      }
      puts $figures "$interface.$side $check [format %.1f $slack]"
    }
  }
}
close $figures

puts "VIEW TIMING DONE: $source at $corner in $mode mode, figures in $::env(FIGURES)"
