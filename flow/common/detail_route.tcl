# Detailed route on the global routes

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/$design/place_settings.tcl

set ::clock_tree_built 1
load_stage_corners global_route
estimate_parasitics -global_routing
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/detail_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $build_dir/detail_route.odb
