# Flat timing of the top with every tile copy linked in, one mode and corner

source flow/common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set routed [expr {$::env(PARASITICS) eq "routed"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# views and netlists
# The tile comes in as its netlist, not its abstract, so that its registers are timed in place.
foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design npe_top

# parasitics, constraints, parasitics again
# The SDC sets port loads after the first read, and those are timed wrongly until the SPEF is
# read again. After routing the port budgets count from the mean arrival of the built tree.
proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}
read_parasitics
set clock_tree_built $routed
if {$routed} { set_propagated_clock [all_clocks] }
read_sdc constraints/npe_top.$mode.sdc
read_parasitics

# every net annotated
# Outputs that drive nothing (unused SRAM read bits, full-adder carries) have no net to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  error "no parasitic annotation summary"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    puts "UNANNOTATED $name"
  }
}
puts "FIGURE unannotated_drivers $unannotated"
puts "FIGURE partially_annotated_drivers $partial"

# slack overall and across the tile boundary
# A crossing path runs through a tile port, so the ports of every copy bound the search.
set boundary {}
foreach tile $tiles {
  set pins [get_pins $tile/*]
  if {![llength $pins]} { error "no ports found on $tile" }
  lappend boundary {*}$pins
}
foreach {check delay} {setup max hold min} {
  puts "FIGURE ${check}_wns_ps [format %.1f [sta::worst_slack -$delay]]"
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "no $check path crosses a tile boundary" }
  set worst [lindex [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $paths] 0]
  puts "FIGURE ${check}_crossing_wns_ps [format %.1f [sta::time_sta_ui [$worst slack]]]"
  puts "PATH ${check}_crossing [get_full_name [$worst pin]]"
  report_checks -path_delay $delay -through $boundary -digits 1
}

# clock arrival at every flop of both levels
# Macros and clock gates are no flops and stay out. The late arrival gives the insertion delay,
# and the spread from the earliest early arrival to the latest late one gives the skew, with no
# credit for a common path.
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  set late {}
  set early {}
  set flops 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
    incr flops
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {!$flops} { error "no flop on clock $clock" }
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$early]}]
  puts "FIGURE ${clock}_flops $flops"
  puts "FIGURE ${clock}_insertion_ps [format %.1f $insertion]"
  puts "FIGURE ${clock}_skew_ps [format %.1f $skew]"
}
puts "FLAT TIMING DONE $mode $corner"
