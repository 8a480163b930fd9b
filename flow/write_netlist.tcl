source flow/settings.tcl

read_db $build_dir/2_global_place.odb
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
