source flow/settings.tcl
source flow/setup.tcl

read_verilog $synth_dir/$design.v
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name -> suffix]} {
    return SDFH$suffix
  }
  return ""
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![regexp $scan_excluded [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# the die height h solves (aspect h - 2 margin)(h - 2 margin) = core area, so that the core holds
# cells and macros at the target utilization and the die keeps its aspect ratio
foreach library [$db getLibs] {
  if {[$library findSite $site] ne "NULL"} {
    set site_master [$library findSite $site]
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
set die_height [snap $die_height $row_height]
set die_width [snap [expr {$die_height * $aspect_ratio}] $site_width]
puts [format "outline at %.0f%%: die %.3f x %.3f um" [expr {100.0 * $target_utilization}] $die_width $die_height]
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
}
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# M2 has seven tracks in each cell row, offset to the pins of the cells
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

source flow/macros.tcl
source flow/scan_swap.tcl
source flow/region.tcl

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# rows bordering the fence
# in the grade that switches this on, a band of rows along the register file fence's north and
# east edges is kept free of cells, so that the tree's buffers feeding the register file's clock
# gates are not legalized against the fence, where the drop peaked in release 1.0. The taps in the
# band stay, so the band is blocked row by row between them.
if {$fence_row_keepout} {
  set band [expr {$fence_keepout_rows * $row_height}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      lappend taps [$inst getBBox]
    }
  }
  set blocked 0
  foreach box [list \
    [list $trf_left $trf_top [expr {$trf_right + $band}] [expr {$trf_top + $band}]] \
    [list $trf_right $trf_bottom [expr {$trf_right + $band}] $trf_top]] {
    lassign $box left bottom right top
    for {set y $bottom} {$y < $top - 0.001} {set y [expr {$y + $row_height}]} {
      set row_low [expr {round($y * $dbu)}]
      set row_high [expr {round(($y + $row_height) * $dbu)}]
      set cuts {}
      foreach tap $taps {
        if {[$tap yMin] < $row_high && [$tap yMax] > $row_low} {
          lappend cuts [list [$tap xMin] [$tap xMax]]
        }
      }
      set x [expr {round($left * $dbu)}]
      set end [expr {round($right * $dbu)}]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_high <= $x || $cut_low >= $end} {
          continue
        }
        if {$cut_low > $x} {
          odb::dbBlockage_create $block $x $row_low $cut_low $row_high
          incr blocked
        }
        set x $cut_high
      }
      if {$x < $end} {
        odb::dbBlockage_create $block $x $row_low $end $row_high
        incr blocked
      }
    }
  }
  puts [format "trf: rows kept free %.2f um north and east of the fence, %d blockages" $band $blocked]
}

source flow/power.tcl
check_power_grid -net $supply_net
check_power_grid -net $ground_net

source flow/pins.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
