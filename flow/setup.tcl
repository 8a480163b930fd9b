set_thread_count $thread_count

# libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef

foreach library $slow_libraries {
  read_liberty $library
}
read_liberty $driver_library
# the SRAM view is in ns and pF, so it is read last to keep the units of the cells
read_liberty $sram_library

# wire parasitics
source $platform_dir/setRC.tcl
# the kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the kit's clock wire value of 51 ohm/um suits low layers, and the tree runs on M5 and above (19 ohm/um)
set_wire_rc -clock -layer M5
