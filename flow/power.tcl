add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $supply_net -ground $ground_net

# core grid
# M1 and M2 rails, M5 to M7 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# strap at the west sram column
# the core M6 straps end at the west column's halo and the M7 strap over it is cut out, so in the
# grade that switches this on an M7 pair just west of the halo feeds the strip beside it from the east
if {$west_halo_strap} {
  set strap_x [expr {$sram_west - $sram_halo - 2 * 0.544 - 0.096 - 0.2}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 \
    -offset [expr {$strap_x - $core_left}] -number_of_straps 1
  puts [format "power: M7 pair at x = %.3f um, west of the west sram column's halo" $strap_x]
}

# sram grid
# M5 straps cross the horizontal M4 supply pins of each macro, and M6 and M7 straps of the
# macro's own carry them up to the M8 mesh, because the core straps stop at the halo and the
# middle macros of a column then drew their current along M5 from its ends (6.3% drop)
define_pdn_grid -name sram -macro -cells $sram_master -halo "$sram_halo $sram_halo $sram_halo $sram_halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
