# Fill and the final database, with its DEF and netlist

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/report_stage.tcl
source flow/$design/route_settings.tcl

set ::clock_tree_built 1
load_stage_corners detail_route

# clock balance
# The swaps change the threshold flavour of a clock buffer or clock gate, which keeps its
# footprint and pins, so no wire moves. Hold ends that they break are mended on the routed layout.
if {[info exists ::env(SWAP_FILE)]} {
  source $::env(LAYOUT_HOOKS)
  source $::env(SWAP_FILE)
  set block [ord::get_db_block]
  foreach {name master} $clock_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "clock swap: no instance $name" }
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} { error "clock swap: no cell $master" }
    puts "clock swap: $name [[$inst getMaster] getName] -> $master"
    $inst swapMaster $new
  }
  set before_hold [lmap inst [$block getInsts] { $inst getName }]
  repair_routed_hold $routed_hold_margin $asap7_dir/rcx_patterns.rules
  record_new_cells hold $before_hold
}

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
