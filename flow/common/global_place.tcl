# Global placement, then scan chains stitched by location

source flow/common/setup.tcl
source flow/common/trace.tcl
source flow/$design/scan_settings.tcl
source flow/$design/place_settings.tcl

load_stage spares
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

source flow/common/scan_stitch.tcl
global_connect

# Pins are placed again, on the same sides, so that the scan ports follow their chains' ends.
source flow/$design/pins.tcl

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
write_verilog $build_dir/global_place.v
