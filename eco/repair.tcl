source flow/settings.tcl
source flow/backend_setup.tcl
source eco/region.tcl

set eco_dir build/eco
read_db $eco_dir/2_place.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# the release's extracted wires, and placement estimates for the nets that the patch made or
# reconnected. the release's parasitics of a reconnected net leave out the wire to its new loads,
# which hid 330 ps of slew on the core reset's early net from this repair.
estimate_parasitics -placement
exec python3 eco/spef_without.py $build_dir/final.spef $eco_dir/release_unchanged.spef \
  $eco_dir/touched_patch.txt $eco_dir/touched_place.txt
read_spef -corner slow $eco_dir/release_unchanged.spef
read_spef -corner fast $eco_dir/release_unchanged.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

set before [placement_of_cells]

# cells that the patch added
set new_cells [dict create]
set channel [open $eco_dir/cones.txt]
foreach line [split [read $channel] \n] {
  set words [split [string trim $line] " "]
  if {[lindex $words 0] in {cell register}} {
    dict set new_cells [lindex $words 2] 1
  }
}
close $channel

# repair in the changed region
# the release's cells are locked, so that only new and resized cells move in legalization, and nets
# outside the region are held, because the hold repair would otherwise also pad endpoints all over
# the block that meet hold narrowly and that the change does not reach
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend standing [$inst getName]
  }
}
puts "repair: [llength $standing] cells of the release locked, [dict size $new_cells] new cells free"
set held [hold_outside [changed_nets {patch place}]]
global_route -start_incremental
# the new invalidate flop drives gates all over the tag array, and its routed wire came out 15 ps
# over the slew limit that the placement estimate met, so the estimate gets a margin here
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
release_held $held
foreach name $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
destroy_changed_wires $before [changed_nets {patch place}] repair
global_route -end_incremental

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $eco_dir/3_repair.odb
