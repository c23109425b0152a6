# npe_top pin sides and layers, for the floorplan and again once the chains are stitched

# Detector pins on the west edge; ring, resets and scan on the south edge; the clock at the
# south-east corner, where the trunk starts along the central channel.
set die [[ord::get_db_block] getDieArea]
set die_east [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set detector_ports [get_ports det_*]
set south_ports [get_ports {ring_* rst_n scan_*}]
set_io_pin_constraint -region left:* -pin_names [lmap port $detector_ports { get_full_name $port }]
set_io_pin_constraint -region bottom:* -pin_names [lmap port $south_ports { get_full_name $port }]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_east - 4}] 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 6 -min_distance 2 -min_distance_in_tracks
