# Global route, then setup and hold repair on the routed estimates

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/report_stage.tcl
source flow/$design/place_settings.tcl
source flow/$design/cts_settings.tcl
source flow/$design/route_settings.tcl

set ::clock_tree_built 1
load_stage_corners cts
set_dont_use $dont_use_cells

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/global_route_congestion.rpt -verbose

# The port budgets follow the tree as the routed wires now time it.
estimate_parasitics -global_routing
read_sdc $func_sdc
report_stage global_route_before_repair

# repair
# Only what the routed wires broke is repaired, and the routes of the changed nets follow.
global_route -start_incremental
set before_setup [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -setup -setup_margin $setup_margin
record_new_cells hold $before_setup $hold_cell_pattern
set before_hold [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/global_route_congestion.rpt
check_placement -verbose
record_new_cells hold $before_hold

write_db $build_dir/global_route.odb

estimate_parasitics -global_routing
report_stage global_route
