# npe_tile pin sides and layers, for the floorplan and again once the chains are stitched

# The channel edge (north, unmirrored) takes vectors, taps, clock, reset, configuration, status
# and scan; the context port faces its SRAM on the south edge. The clock pin sits in the middle
# of the channel edge, where the top's tree reaches every tile alike.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel_ports [get_ports {clk rst_n vec_* tap_* cfg_* stat_* scan_*}]
set context_ports [get_ports ctx_*]
set_io_pin_constraint -region top:* -pin_names [lmap port $channel_ports { get_full_name $port }]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $context_ports { get_full_name $port }]
place_pin -pin_name clk -layer M5 -location [list [expr {[$die xCenter] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
