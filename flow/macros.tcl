# sram block
# the eight macros stand in two columns of four against the south core edge, in the middle of the die,
# and macro m holds texel rows y mod 4 = m / 2 and column-pair parity m % 2, so each column holds one parity
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set sram_block_width [expr {2 * $sram_width + $sram_channel}]
set sram_west [expr {$core_left + [snap [expr {($die_width - $sram_block_width) / 2.0 - $core_left}] $site_width]}]
set sram_east [expr {$sram_west + $sram_width + $sram_channel}]
set sram_top [expr {$core_bottom + 4 * $sram_height + 3 * 1.08}]

# the west column is mirrored, so the pins of both columns (all on the left edge, M4) face the channel
for {set index 0} {$index < 8} {incr index} {
  set name [lindex $srams $index]
  set y [expr {$core_bottom + ($index / 2) * ($sram_height + 1.08)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $sram_west $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $sram_east $y] -orientation R0
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
