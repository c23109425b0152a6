# Fill and the final database, with its DEF and netlist

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/report_stage.tcl
source flow/$design/route_settings.tcl

set ::clock_tree_built 1
load_stage_corners detail_route

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# The kit has no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $build_dir/final_antenna.rpt

# timing on extracted wires
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $func_sdc
report_stage final
