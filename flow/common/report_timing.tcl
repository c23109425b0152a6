# Timing and size after placement, at the loaded corner with ideal clocks

set report $build_dir/place_timing.rpt
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out "design $design"
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "cells %d (taps aside), cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts $out [format "utilization %.1f%% of the core outside macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $out

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_tns
report_wns
set in [open $report]
puts [join [lrange [split [read $in] "\n"] 0 6] "\n"]
close $in
