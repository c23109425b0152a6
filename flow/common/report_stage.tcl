# Figures of a stage behind the clock tree: slack at each corner, the tree, cell area

# cells that a step added, or those of them whose names match a pattern, kept for the shares check
# The fill that a repair of the routed layout lays again is left out.
proc record_new_cells {kind before {pattern ""}} {
  global build_dir
  set known [dict create]
  foreach name $before { dict set known $name 1 }
  set file $build_dir/${kind}_cells.txt
  set added {}
  if {[file exists $file]} {
    set in [open $file]
    set added [split [string trim [read $in]] "\n"]
    close $in
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {$pattern eq "" || [regexp $pattern $name]} { lappend added $name }
  }
  set out [open $file w]
  puts $out [join [lsort -unique $added] "\n"]
  close $out
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Names that the hold steps give the cells they insert: hold repair (also where setup repair
# mends the hold that its own moves break), one buffer at each end within the hold margin, and
# the delay line ahead of the first register of a top chain. The shares check counts the same.
set hold_cell_pattern {^(hold|hold_narrow|scan_delay)[0-9]+$}

# hold cells, their area and the cell area, with macros, taps, fill and spares aside
proc hold_share {} {
  set hold_cells 0
  set hold_area 0.0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    set size [cell_area $inst]
    set area [expr {$area + $size}]
    if {[regexp $::hold_cell_pattern [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $size}]
    }
  }
  list $hold_cells $hold_area $area
}

proc report_stage {stage} {
  global build_dir design timing_corners
  set block [ord::get_db_block]
  set report $build_dir/${stage}_timing.rpt
  set out [open $report w]
  puts $out "design $design, stage $stage"

  # slack
  foreach corner $timing_corners {
    lassign [corner_slacks $corner] wns tns hold
    puts $out [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner $wns $tns $hold]
  }

  # tree
  # Latency is taken midway between early and late, as the port budgets take it, so the
  # spread is the tree's own skew without derates.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    dict for {corner pins} [::clock_arrival::sinks clk] {
      set latencies [dict values $pins]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      puts $out [format "%s: clock latency at %d registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
        [llength $latencies] $low $high [mean_clock_arrival clk $corner] [expr {$high - $low}]]
    }
  }

  # cells
  set cells 0
  set area 0.0
  set by_vt [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set size [cell_area $inst]
    set area [expr {$area + $size}]
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr by_vt $vt
  }
  puts $out [format "cells %d (taps and fill aside), area %.1f um2; by threshold: %s" $cells $area $by_vt]
  lassign [hold_share] hold_cells hold_area share_area
  puts $out [format "hold cells %d, %.1f um2, %.2f%% of the cell area of %.1f um2 (spares aside)" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $share_area}] $share_area]
  close $out

  foreach corner $timing_corners {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -setup -scenes $corner >> $report
    report_clock_skew -hold -scenes $corner >> $report
  }
  report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -path_delay min -scenes FF -group_path_count 20 -sort_by_slack -format end >> $report
  report_checks -path_delay min -scenes SS -group_path_count 5 -sort_by_slack -format end >> $report
  report_checks -path_delay max -scenes SS -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes FF -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set in [open $report]
  puts [join [lrange [split [read $in] "\n"] 0 8] "\n"]
  close $in
}
