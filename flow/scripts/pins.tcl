source $::env(FTK_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

if {$::env(DESIGN_NAME) eq "ftk_tile"} {
  # TILE PINS
  # Every pin is on the south edge on M5, the clock in the middle of it.
  place_pin -pin_name core_clk -layer M5 -location [list [expr {$width / 2}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  # TOP PINS
  # Descriptors enter on the west edge beside the band buffer, seeds and results on
  # the east edge beside the track table; the register port, scan, clocks and
  # resets are on the south edge.
  # The clock enters at the middle of the south edge, on the axis of the tile array,
  # where the tile trunk and the register tree both start.
  place_pin -pin_name core_clk -layer M5 -location [list [expr {$width / 2}] 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set low [expr {$height * $::env(FTK_SIDE_PIN_SHARE)}]
  set_io_pin_constraint -region left:0-$low -pin_names [get_ports desc_*]
  set_io_pin_constraint -region right:0-$low -pin_names [get_ports {seed_* res_*}]
  set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {cfg_* scan_* core_clk cfg_clk core_rst_n cfg_rst_n}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

write_db $::env(FTK_OUTPUT)
