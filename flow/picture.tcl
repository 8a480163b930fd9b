source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
set picture_def $build_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set picture_def $::env(PICTURE_DEF)
}
read_def $picture_def

# cells, macros, pins and the register file region, without the power grid
gui::set_display_controls "Nets/*" visible false
# without an area the image comes out empty in a session without a screen
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$edge / double($dbu)} }]
set picture_file $build_dir/${design}_full.png
if {[info exists ::env(PICTURE_FILE)]} {
  set picture_file $::env(PICTURE_FILE)
}
save_image -area $area -width 1800 [file normalize $picture_file]
