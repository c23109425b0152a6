# npe_top clock tree with the SRAM leads and the tile trunk, then setup and hold repair at SS and FF

source flow/common/setup.tcl
source flow/npe_top/corners.tcl
source flow/common/report_stage.tcl
source flow/npe_top/cts_settings.tcl

# The list of hold cells starts with this stage, and later stages add to it.
file delete $build_dir/hold_cells.txt

# Trim of the routed clock against its estimate (ps, SS), from a trial layout that was built
# without one (flow/npe_top/trunk_trim.tcl): the tile pins are balanced on their estimate plus
# their trim, and the registers' mean arrival on its estimate plus theirs.
set register_trim 0.0
set trunk_trim [dict create]
if {[info exists ::env(TRIM_FILE)] && $::env(TRIM_FILE) ne ""} {
  source $::env(TRIM_FILE)
}
proc trimmed_arrival {name corner} {
  global trunk_trim
  set arrival [clock_arrival [get_pins $name/clk] $corner]
  if {$corner eq "SS" && [dict exists $trunk_trim $name]} {
    set arrival [expr {$arrival + [dict get $trunk_trim $name]}]
  }
  return $arrival
}

# SRAM views for the tree
# The tree builder balances a macro's clock pin to the registers less the insertion delay that
# its view gives. Run-time copies of the SRAM views give the lead as that delay, so that the
# builder itself hangs the SRAM clock pins on early taps. Only the tree is built on them.
set lead_views {}
foreach corner {SS FF} {
  foreach lib $sram_libs {
    set in [open $lib]
    set text [read $in]
    close $in
    set lead [format %.4f [expr {[dict get $sram_lead $corner] / 1000.0}]]
    set arcs ""
    foreach type {min_clock_tree_path max_clock_tree_path} {
      append arcs "\n        timing() {\n          timing_sense : positive_unate;\n          timing_type : $type;"
      append arcs "\n          cell_rise(scalar) { values (\"$lead\"); }\n          cell_fall(scalar) { values (\"$lead\"); }\n        }"
    }
    if {![regsub {(pin\(clk\)\s*\{[^\}]*?clock : true;)} $text "\\1$arcs" text]} {
      error "no clock pin in $lib"
    }
    set copy $build_dir/cts_views/[file rootname [file tail $lib]]_$corner.lib
    file mkdir [file dirname $copy]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    dict lappend lead_views $corner $copy
  }
}
load_corners place $lead_views
set_dont_use $dont_use_cells
# The clock cells are SLVT, which the other cells may not use.
set clock_cells [concat $clock_buffers $pad_buffers $root_delay_buffers [lmap {x y master} $trunk_points { set master }]]
unset_dont_use [get_lib_cells [lsort -unique $clock_cells]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/cts_report.txt w]
proc note {text} {
  puts $::report $text
  puts $text
}

# tile clock pins off the tree
# The tree builder reaches the tile pins no sooner than its own registers, about 440 ps at SS,
# and the tiles' own insertion delay on top would put their registers past the limit. The
# tiles hang on a trunk of their own instead, built once the tree stands.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "npe_tile"} continue
  lappend tile_clock_pins [$inst getName]
  [$inst findITerm clk] disconnect
}

# clock gates in SLVT, ahead of the tree so that it balances on them
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster [clock_cell $master]]
  }
}

# tree
# The SRAM clock pins are balanced to the registers less the insertion delay that their views
# give.
estimate_parasitics -placement
build_clock_tree $tree_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $tree_buffer_distance {*}$tree_gate_options
estimate_parasitics -placement

foreach corner {SS FF} {
  lassign [latency_summary $corner] count low high mean spread
  set flop_mean($corner) $mean
  note [format "tree %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $count $low $high $mean $spread]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [get_pins $name/clk]
  set ss [clock_arrival $pin SS]
  set ff [clock_arrival $pin FF]
  note [format "%s: clock %.1f ps at SS and %.1f at FF, lead %.1f and %.1f" $name $ss $ff \
    [expr {$flop_mean(SS) - $ss}] [expr {$flop_mean(FF) - $ff}]]
}

# tile trunk
# From the clock pin north to the east end of the central channel, then west along it, one
# buffer at each tile column. Each tile pin is padded with buffers in the channel until it sees
# the clock at the registers' mean arrival less the tile's own mean insertion delay.
proc place_buffer {name master x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# Nets of the trunk are clock nets, which estimates and the router take on the clock layers,
# at double spacing. Without the rule the late estimate reckons with neighbours that switch
# against them, and a 120 um reach costs twice its delay.
create_ndr -name clock_trunk -spacing *2
proc trunk_net {net} {
  global trunk_layers
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  keep_net_layers [$net getName] $trunk_layers
}
proc drive {inst net_name} {
  global block
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm Y] connect $net
  trunk_net $net
  return $net
}
set trunk_input [[$block findBTerm clk] getNet]
set previous $trunk_input
set trunk_nets {}
set index 0
foreach {x y master} $trunk_points {
  set buffer [place_buffer clk_trunk_$index $master $x $y]
  [$buffer findITerm A] connect $previous
  set previous [drive $buffer clk_trunk_${index}_net]
  lappend trunk_nets [list $x $previous]
  incr index
}
# Each tile column hangs on the trunk buffer that the settings name for it.
set first_x [expr {[[[$block findInst u_tile0] getBBox] xMin] / double($dbu)}]
set tile_pitch_x [expr {[[[$block findInst u_tile1] getBBox] xMin] / double($dbu) - $first_x}]
foreach name $tile_clock_pins {
  set inst [$block findInst $name]
  set column [expr {round(([[$inst getBBox] xMin] / double($dbu) - $first_x) / $tile_pitch_x)}]
  set tap [dict get $tile_taps $column]
  [$inst findITerm clk] connect [lindex $trunk_nets $tap 1]
}
estimate_parasitics -placement

# The trunk loads the clock pin too, which moves the registers a little later.
proc measure_registers {label} {
  global flop_mean
  foreach corner {SS FF} {
    lassign [latency_summary $corner] count low high mean spread
    set flop_mean($corner) $mean
    note [format "%s %s: registers at %.1f to %.1f ps, mean %.1f" $label $corner $low $high $mean]
  }
}
measure_registers trunk

# Where the trunk reaches the farthest tile later than the registers less the tile's mean
# insertion delay, the root of the register tree waits: buffers go between the clock pin and
# the tree, each of the size that lands nearest.
lassign [tile_latency SS] early late
set tile_middle(SS) [expr {($early + $late) / 2}]
lassign [tile_latency FF] early late
set tile_middle(FF) [expr {($early + $late) / 2}]
set latest_tile 0
foreach name $tile_clock_pins {
  set latest_tile [expr {max($latest_tile, [trimmed_arrival $name SS])}]
}
set root_loads {}
foreach iterm [$trunk_input getITerms] {
  if {[$iterm isInputSignal] && ![string match clk_trunk_* [[$iterm getInst] getName]]} {
    lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set root_location [lrange $trunk_points 0 1]
set root_delays 0
while {$latest_tile + $tile_middle(SS) - $flop_mean(SS) - $register_trim > $root_delay_slack} {
  set shortfall [expr {$latest_tile + $tile_middle(SS) - $flop_mean(SS) - $register_trim}]
  set best ""
  foreach master $root_delay_buffers {
    set trial [insert_buffer -buffer_cell $master -load_pins [get_pins $root_loads] -location $root_location \
      -buffer_name clk_root_delay$root_delays -net_name clk_root_delay${root_delays}_net]
    estimate_parasitics -placement
    set gain [expr {[mean_latency SS] - $flop_mean(SS)}]
    if {$best eq "" || abs($shortfall - $gain) < abs($shortfall - [lindex $best 1])} { set best [list $master $gain] }
    set trial_inst [$block findInst [get_full_name $trial]]
    set trial_net [[$trial_inst findITerm Y] getNet]
    foreach pin $root_loads {
      lassign [split $pin /] inst_name term
      set iterm [[$block findInst $inst_name] findITerm $term]
      $iterm disconnect
      $iterm connect $trunk_input
    }
    odb::dbInst_destroy $trial_inst
    odb::dbNet_destroy $trial_net
  }
  lassign $best master gain
  if {abs($shortfall - $gain) >= $shortfall} break
  set delay [insert_buffer -buffer_cell $master -load_pins [get_pins $root_loads] -location $root_location \
    -buffer_name clk_root_delay$root_delays -net_name clk_root_delay${root_delays}_net]
  set delay_inst [$block findInst [get_full_name $delay]]
  trunk_net [[$delay_inst findITerm Y] getNet]
  set root_loads [list "[get_full_name $delay]/A"]
  estimate_parasitics -placement
  incr root_delays
  measure_registers "root delay $root_delays"
}

set tile_target(SS) [expr {$flop_mean(SS) + $register_trim - $tile_middle(SS)}]
set tile_target(FF) [expr {$flop_mean(FF) - $tile_middle(FF)}]
note [format "trim: registers %.1f ps, tile pins %s" $register_trim $trunk_trim]
note [format "tile pin target %.1f ps at SS (trimmed) and %.1f at FF" $tile_target(SS) $tile_target(FF)]

# A pad is kept while it brings the tile nearer the target at SS. The trunk slows less than
# the tree from FF to SS, so a tile balanced at SS comes 10 to 30 ps late at FF; balancing on
# the worse of the two corners cost more skew at SS than it saved at FF. Pads on one tile move
# the others a little, so the tiles are gone over twice.
proc tile_score {name} {
  global tile_target
  estimate_parasitics -placement
  expr {abs($tile_target(SS) - [trimmed_arrival $name SS])}
}
set pad_count [dict create]
foreach name [concat $tile_clock_pins $tile_clock_pins] {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  dict incr pad_count $name 0
  set pads [dict get $pad_count $name]
  while 1 {
    # each pad takes the size that lands nearest the target
    set before [tile_score $name]
    set best ""
    foreach master $pad_buffers {
      set base [format "%s_clk_pad%d" [string map {. _} $name] $pads]
      insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] \
        -location [list [expr {$pin_x / double($dbu)}] 169.0] -buffer_name $base -net_name ${base}_net
      trunk_net [$iterm getNet]
      set score [tile_score $name]
      if {$best eq "" || $score < [lindex $best 1]} { set best [list $master $score] }
      set pad_net [$iterm getNet]
      foreach other [$pad_net getITerms] {
        if {[$other isOutputSignal]} { set pad [$other getInst] }
      }
      set input_net [[$pad findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $iterm connect $input_net
    }
    lassign $best master score
    if {$score >= $before} break
    set base [format "%s_clk_pad%d" [string map {. _} $name] $pads]
    insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] \
      -location [list [expr {$pin_x / double($dbu)}] 169.0] -buffer_name $base -net_name ${base}_net
    trunk_net [$iterm getNet]
    estimate_parasitics -placement
    incr pads
  }
  dict set pad_count $name $pads
}
estimate_parasitics -placement
foreach name $tile_clock_pins {
  set pads [dict get $pad_count $name]
  set pin [get_pins $name/clk]
  note [format "%s: %d pads, clock %.1f ps at SS (trimmed) and %.1f at FF, %.1f and %.1f off the target" $name \
    $pads [trimmed_arrival $name SS] [clock_arrival $pin FF] [expr {[trimmed_arrival $name SS] - $tile_target(SS)}] \
    [expr {[clock_arrival $pin FF] - $tile_target(FF)}]]
}
# The estimate that the tile pins are balanced on, for the trim of a later run
set out [open $build_dir/cts_estimate.txt w]
puts $out "registers [format %.1f [top_register_mean SS]]"
foreach name $tile_clock_pins {
  puts $out "$name [format %.1f [clock_arrival [get_pins $name/clk] SS]]"
}
close $out
foreach inst [$block getInsts] {
  if {[regexp {^clk_trunk_|^clk_root_delay|_clk_pad} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set_dont_use $dont_use_cells

# constraints again
# With the tree in place the port delays take the registers' mean arrival as reference.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_all_nets

# before repair
foreach corner {SS FF} {
  lassign [latency_summary $corner] count low high mean spread
  note [format "before repair %s: latency %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $low $high $mean $spread]
}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} continue
    lappend sram_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
proc hold_at {pins corner} {
  set slacks {}
  with_output_to_variable text {
    report_checks -path_delay min -format end -scenes $corner -to $pins -group_path_count 100000
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
set sram_hold [hold_at $sram_inputs FF]
set values [dict values $sram_hold]
set missed [llength [lmap value $values { expr {$value < 0 ? $value : [continue]} }]]
note [format "SRAM inputs before repair, FF hold: %d pins timed of %d, worst %.1f ps, mean %.1f ps, %d missed" \
  [llength $values] [llength $sram_inputs] [tcl::mathfunc::min {*}$values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $missed]
set out [open $build_dir/cts_sram_hold.txt w]
dict for {pin slack} $sram_hold { puts $out "$pin $slack" }
close $out
foreach corner {SS FF} { note "before repair [slack_summary $corner]" }

# repair
# Setup repair mends the hold that its own moves break, and those buffers are hold cells too.
set before_setup [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup -setup_margin $setup_margin
record_new_cells hold $before_setup $hold_cell_pattern
set after_setup [dict create]
foreach inst [$block getInsts] { dict set after_setup [$inst getName] 1 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
record_new_cells hold [dict keys $after_setup]
estimate_parasitics -placement

# hold buffers
# New cells of the hold pass; those on SRAM nets drive an SRAM input, or another hold buffer
# that does.
set hold_cells {}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $after_setup [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
    set hold_area [expr {$hold_area + $area}]
  }
}
set on_sram {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq "" || ![dict exists $hold_cells [$driver getName]]} break
      dict set on_sram [$driver getName] 1
      set net [[lindex [lmap it [$driver getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }] 0] getNet]
    }
  }
}
note [format "hold repair: %d cells, %.1f um2 of %.1f um2 top cell area (%.2f%%), %d of them on SRAM nets" \
  [dict size $hold_cells] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] [dict size $on_sram]]

# after repair
set sram_hold [hold_at $sram_inputs FF]
set values [dict values $sram_hold]
note [format "SRAM inputs after repair, FF hold: worst %.1f ps" [tcl::mathfunc::min {*}$values]]
foreach corner {SS FF} {
  lassign [latency_summary $corner] count low high mean spread
  note [format "after repair %s: latency %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $low $high $mean $spread]
}
foreach corner {SS FF} { note "after repair [slack_summary $corner]" }
with_output_to_variable text {
  report_clock_skew -include_internal_latency -scenes SS
  report_clock_skew -include_internal_latency -scenes FF
  report_clock_skew -hold -include_internal_latency -scenes FF
}
note $text
close $report

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_verilog $build_dir/cts.v
