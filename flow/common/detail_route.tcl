# Detailed route on the global routes

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/report_stage.tcl
# The layout tool's own commands come from the hooks that the make rule names.
source $::env(LAYOUT_HOOKS)
source flow/$design/place_settings.tcl
source flow/$design/route_settings.tcl

set ::clock_tree_built 1
load_stage_corners global_route
estimate_parasitics -global_routing
read_sdc $func_sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/detail_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Hold ends that the routed wires broke are mended on the routed layout.
if {[info exists routed_hold_margin]} {
  set before_hold [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  repair_routed_hold $routed_hold_margin $asap7_dir/rcx_patterns.rules
  record_new_cells hold $before_hold
}

write_db $build_dir/detail_route.odb
write_def $build_dir/detail_route.def
write_verilog $build_dir/detail_route.v
