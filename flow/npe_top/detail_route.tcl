# npe_top detailed route and fill

source flow/common/setup.tcl
source flow/npe_top/corners.tcl
source flow/npe_top/route_settings.tcl

set ::clock_tree_built 1
load_corners global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/detail_route.odb
write_def $build_dir/detail_route.def
write_verilog $build_dir/detail_route.v
