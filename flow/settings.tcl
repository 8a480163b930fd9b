set design genista_tex
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set thread_count 4

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_lef $platform_dir/lef/fakeram7_128x64.lef

set lib_dir $platform_dir/lib/NLDM
set slow_libraries {}
foreach vt {LVT SLVT} {
  lappend slow_libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# the port driver of the constraints is an RVT buffer, so its library is read and every RVT cell barred
set driver_library $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set sram_library $lib_dir/fakeram7_128x64.lib

# the smallest drive strengths crowd their pins on M1, and these flops and latches have no scan twin
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# synthesis
set synth_dir build/synth
set synth_dont_use_cells [concat $dont_use_cells SDF*]
set synth_effort medium
set sdc_file constraints/func.sdc

# floorplan
set target_utilization 0.46
set aspect_ratio 1.4
# outline fixed at RTL freeze, where the frozen RTL's synthesized area gave it at 46%
set frozen_die {196.182 140.130}
set core_margin 2.16
set site asap7sc7p5t
set sram_master fakeram7_128x64
set sram_halo 2.0
set sram_channel 20.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set scan_excluded {^u_(core|apb)_reset\.}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pin_span 50.0

# texel register file region
set trf_instance u_datapath.u_trf
set trf_region_gap 6.0
set trf_utilization 0.55

# power grid
set supply_net VDD
set ground_net VSS

# routing
set signal_layers M2-M7
set clock_layers M6-M7

# placement
set place_density 0.62
set routing_adjustment 0.3

# speed grade
# the 1066 MHz grade is the one above; another grade's file (flow/grade_GRADE.tcl) sets its own
# folders and constraints and switches its flow changes on
set grade_constraints constraints/grade_1066.tcl
set trf_gate_spread 0
set fence_row_keepout 0
set fence_keepout_rows 4
set west_halo_strap 0
# a macro's clock buffer climbs the branch only while its estimated clock stays within this many ps of
# the latest register clock, since the macro's clock pin counts in the tree's skew
set sram_skew_bound 40
# a port register whose clock the tree puts further than this share of the period from the mean of
# the port registers moves to the leaf within this many um whose clock is nearest that mean
set port_skew_share 0.025
set port_leaf_reach 30
# the GPU top's floorplan keeps the released pins, so every layout places them exactly where
# release 1.0's first floorplan has them rather than where the pin placer would put them for
# the present netlist
set pin_file flow/release_pins.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ni {"" 1066}} {
  source flow/grade_$::env(GRADE).tcl
}

# a grade's layout change can be left out, in a folder of its own, to measure what it brings
if {[info exists ::env(GRADE_WITHOUT)] && $::env(GRADE_WITHOUT) ne ""} {
  foreach change $::env(GRADE_WITHOUT) {
    if {$change ni {trf_gate_spread fence_row_keepout west_halo_strap}} {
      error "GRADE_WITHOUT names $change, which is no layout change of a grade"
    }
    set $change 0
  }
  set build_dir ${build_dir}_without_[join $::env(GRADE_WITHOUT) _]
}
