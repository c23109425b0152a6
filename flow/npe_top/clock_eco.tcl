# npe_top clock balance on the routed database, timing report, and the final database, DEF
# and netlist
#
# The swaps change the threshold flavour of a clock cell of the top (trunk buffer, tile pad,
# register tree buffer or clock gate), which keeps its footprint and pins, so no wire moves.

source flow/common/setup.tcl
source flow/npe_top/corners.tcl
source flow/common/report_stage.tcl
source flow/npe_top/route_settings.tcl
source $::env(SWAP_FILE)

set ::clock_tree_built 1
load_corners detail_route
set_propagated_clock [all_clocks]

# swaps
set block [ord::get_db_block]
foreach {name master} $clock_swaps {
  # The database keeps the brackets of flattened names escaped, as the DEF does.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "clock swap: no instance $name" }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} { error "clock swap: no cell $master" }
  puts "clock swap: $name [[$inst getMaster] getName] -> $master"
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $held
}

# Hold ends that the routed wires or the swaps broke are mended on the routed layout.
set before_hold [lmap inst [$block getInsts] { $inst getName }]
repair_routed_hold $routed_hold_margin $asap7_dir/rcx_patterns.rules
record_new_cells hold $before_hold

# timing on extracted wires
extract_for_timing $asap7_dir/rcx_patterns.rules
lassign [hold_share] hold_count hold_area cell_area
set report [open $build_dir/final_report.txt w]
puts $report [format "hold cells: %d, %.1f um2 of %.1f um2 (%.2f%%, spares aside)" $hold_count $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
foreach corner {SS FF} {
  lassign [latency_summary $corner] count low high mean spread
  puts $report [format "%s: register latency %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $low $high $mean $spread]
  puts $report [slack_summary $corner]
}
foreach corner {SS FF} {
  foreach side {max min} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format end -group_path_count 5 }
    puts $report "== $corner $side\n$text"
  }
}
close $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
