source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_db $::env(LAYOUT_ODB)

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
write_abstract_lef $views_dir/$design.lef
