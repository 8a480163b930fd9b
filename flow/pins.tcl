proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# a layout that keeps the release's pins places them as the release's floorplan has them
if {$pin_file ne ""} {
  source $pin_file
} else {

set half_height [expr {$die_height / 2.0}]
set south_start [expr {$die_width - $south_pin_span}]

# shader core on the west, results in the south half next to the lanes
set_io_pin_constraint -pin_names [port_names {sc_res_*}] -region left:0-$half_height
set_io_pin_constraint -pin_names [port_names {sc_req_*}] -region left:$half_height-$die_height

# l2 on the north
set_io_pin_constraint -pin_names [port_names {l2_*}] -region top:*

# apb, scan and resets on the south, near the clock corner
set_io_pin_constraint -pin_names [port_names {apb_* scan_* test_mode rst_n}] \
  -region bottom:$south_start-[expr {$die_width - 2.0}]

# the clock enters at the southeast corner
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size {0.024 0.4} \
  -location [list [expr {0.012 + round(($die_width - 1.0 - 0.012) / 0.048) * 0.048}] 0.2]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}
