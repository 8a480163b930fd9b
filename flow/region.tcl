# texel register file
# an exclusive region west of the sram block, with a channel to the macros' halo and to the core
# edge, sized for the register file's cells at their own utilization
set trf_cells {}
foreach inst [$block getInsts] {
  if {[string first "$trf_instance." [$inst getName]] == 0} {
    lappend trf_cells $inst
  }
}
if {![llength $trf_cells]} {
  error "no instance under $trf_instance"
}
set trf_area 0.0
foreach inst $trf_cells {
  set master [$inst getMaster]
  set trf_area [expr {$trf_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set trf_right [snap [expr {$sram_west - $sram_halo - $trf_region_gap}] $site_width]
set trf_bottom [snap [expr {$core_bottom + $trf_region_gap}] $row_height]
set trf_top [snap [expr {$sram_top - $trf_region_gap}] $row_height]
set trf_left [snap [expr {$trf_right - $trf_area / ($trf_utilization * ($trf_top - $trf_bottom))}] $site_width]
puts [format "trf: %d cells, %.1f um2, region %.3f %.3f %.3f %.3f" \
  [llength $trf_cells] $trf_area $trf_left $trf_bottom $trf_right $trf_top]

set region [odb::dbRegion_create $block trf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($trf_left * $dbu)}] [expr {round($trf_bottom * $dbu)}] \
  [expr {round($trf_right * $dbu)}] [expr {round($trf_top * $dbu)}]
foreach inst $trf_cells {
  $region addInst $inst
}

