# Design repair and detailed placement, then timing at the slow corner

source flow/common/setup.tcl
source flow/$design/place_settings.tcl

load_stage global_place
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# Slew, load and fan-out first (scan_en and the chain nets are new since synthesis), then legal
# sites. Timing repair waits for the clock tree.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# timing
estimate_parasitics -placement
source flow/common/report_timing.tcl
