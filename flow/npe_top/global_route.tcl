# npe_top global route, with repair at both corners on the routed estimates

source flow/common/setup.tcl
source flow/npe_top/corners.tcl
source flow/common/report_stage.tcl
source flow/npe_top/route_settings.tcl

set ::clock_tree_built 1
load_corners cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The tile trunk keeps to its layers; the rule is set again in case the database dropped it.
source flow/npe_top/cts_settings.tcl
foreach net [$block getNets] {
  if {[regexp {^(clk_trunk_\d+_net|clk_root_delay\d+_net|u_tile\d_clk_pad\d+_net)} [$net getName]]} {
    keep_net_layers [$net getName] $trunk_layers
  }
}

# port buffers
# Every data input meets a buffer first; repairs can leave a port wired straight to logic.
proc is_buffer {iterm} {
  string match BUF* [[[$iterm getInst] getMaster] getName]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk ring_clk}} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] && [llength [lmap iterm $loads { expr {[is_buffer $iterm] ? [continue] : $iterm} }]] == 0} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
}

# scan input delay
# Shift mode is timed at sign-off only. A chain that starts at a top register takes its scan
# input from a port whose delay counts from the registers' mean clock arrival, so the first
# register's hold needs a delay line in front of it.
# The port's net may reach the register through several buffers: the port buffer and those that
# slew repair put on a long wire from a pin that stays where release 1.3 had it.
set before_delay [lmap inst [$block getInsts] { $inst getName }]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set nets [list [$bterm getNet]]
  set first ""
  set depth 0
  while {[llength $nets] && $first eq "" && [incr depth] <= 16} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set first "[[$iterm getInst] getName]/SI" }
        if {[$iterm isInputSignal] && [is_buffer $iterm]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  if {$first eq ""} continue
  for {set stage 0} {$stage < $scan_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $scan_delay_buffer -load_pins [get_pins $first] -buffer_name scan_delay -net_name scan_delay_net
  }
}
record_new_cells hold $before_delay
detailed_placement

global_route -congestion_report_file $build_dir/congestion.rpt -verbose

# repair
global_route -start_incremental
estimate_parasitics -global_routing
# The scan enable is constant in functional mode, and the timer then leaves its nets out of
# slew repair, but sign-off holds them to the slew limit all the same: rebuffered scan-enable
# nets read up to 0.343 ns at SS there (run 17). Repair sees them switching, once before and
# once after setup repair, which rebuffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_all_nets -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Setup repair mends the hold that its own moves break, and those buffers are hold cells too.
set before_setup [lmap inst [$block getInsts] { $inst getName }]
repair_timing -setup -setup_margin $setup_margin
record_new_cells hold $before_setup $hold_cell_pattern
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design_all_nets -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set before_hold [lmap inst [$block getInsts] { $inst getName }]
repair_missed_hold 0 $hold_buffer_percent
record_new_cells hold $before_hold

# narrow hold
# Ends that meet hold by less than the margin get one buffer each: sign-off read hold up to
# 7 ps worse than the routed extraction, at SRAM inputs most, which it times by their typical
# view with a wider derate, and after the denser power grid moved the routes it read -0.18 ps
# at SRAM inputs that had passed the 10 ps margin. Their write setup has over 800 ps to spare.
set ends [all_registers -data_pins]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set narrow_buffers 0
set before_narrow [lmap inst [$block getInsts] { $inst getName }]
foreach pin $ends {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} continue
  set margin [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? $sram_hold_margin : $hold_margin}]
  if {$slack >= $margin} continue
  insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_narrow -net_name hold_narrow_net
  incr narrow_buffers
}
record_new_cells hold $before_narrow
puts "ends within the hold margin: $narrow_buffers buffers"

# output port nets
# A cell that reads one output port's net and drives another port makes the timing model follow
# a path from port to port, which made the model's late clock to output at det_tap_pattern[9]
# 391 ps longer than flat timing (its buffer read det_tap_valid[1]'s net). Such a cell takes
# the net ahead of the first port's buffer instead.
proc drives_output_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
  }
  return 0
}
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [drives_output_port [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  if {$driver eq "" || ![is_buffer $driver]} {
    error "output port [$bterm getName] feeds another port, and no buffer drives it"
  }
  set source [[[$driver getInst] findITerm A] getNet]
  foreach iterm $loads {
    puts "output port [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved ahead of its buffer"
    $iterm disconnect
    $iterm connect $source
    incr moved_loads
  }
}
puts "output port nets: $moved_loads loads moved ahead of their port buffers"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

# timing
estimate_parasitics -global_routing
set report [open $build_dir/global_route_report.txt w]
foreach corner {SS FF} {
  lassign [latency_summary $corner] count low high mean spread
  puts $report [format "%s: register latency %.1f to %.1f ps, mean %.1f, skew %.1f" $corner $low $high $mean $spread]
  puts $report [slack_summary $corner]
}
close $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes SS -format end -group_path_count 10
report_checks -path_delay min -scenes FF -format end -group_path_count 10

write_db $build_dir/global_route.odb
write_guides $build_dir/global_route.guide
