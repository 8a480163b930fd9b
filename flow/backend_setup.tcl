set_thread_count $thread_count

# libraries
# setup is repaired at the slow corner and hold at the fast one, so both are loaded
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

define_corners slow fast
foreach library $slow_libraries {
  read_liberty -corner slow $library
  read_liberty -corner fast [string map {_SS_ _FF_} $library]
}
read_liberty -corner slow $driver_library
read_liberty -corner fast [string map {_SS_ _FF_} $driver_library]
# the SRAM view is in ns and pF, so it is read last to keep the units of the cells, and it is
# typical only, so both corners share it
read_liberty -corner slow $sram_library
read_liberty -corner fast $sram_library

# wire parasitics
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
