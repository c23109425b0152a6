# Clock arrivals of the routed top with every tile linked in, one corner, and what each threshold
# swap of a tile pad or a register root cell would change, for flow/npe_top/clock_balance.py

source flow/common/platform.tcl

set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design npe_top

proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}
read_parasitics
set clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/npe_top.func.sdc
read_parasitics

# flops of each group: a tile, or the top's own registers
# Macros and clock gates stay out, as in flat timing.
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} continue
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
  dict lappend groups $group $pin
}

# Each group's latest late and earliest early arrival, and the flops that give them: a swap
# upstream of a group moves all its flops alike, so those two flops follow it.
set out [open $::env(OUT) w]
set probes [dict create]
dict for {group pins} $groups {
  set late -1e9
  set early 1e9
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max > $late} { set late $max; set late_pin $pin }
    if {$min < $early} { set early $min; set early_pin $pin }
  }
  dict set probes $group [list $late_pin $early_pin]
  puts $out "group $group [llength $pins] [format %.2f $late] [format %.2f $early]"
}

proc probe {group} {
  global probes
  lassign [dict get $probes $group] late_pin early_pin
  list [get_property $late_pin arrival_max_rise] [get_property $early_pin arrival_min_rise]
}

# Candidates: the pads in front of each tile and the cells between the clock pin and the root
# of the register tree, each in the flavours of its own footprint.
set candidates {}
foreach tile $tiles {
  foreach cell [get_cells -quiet ${tile}_clk_pad*] { lappend candidates $tile $cell }
}
foreach cell [get_cells -quiet {clk_root_delay* clkbuf_0_clk}] { lappend candidates top $cell }
foreach {group cell} $candidates {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  lassign [probe $group] late early
  foreach flavour $vt_flavours {
    set other [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]
    if {$other eq $master} continue
    set lib_cell [lindex [get_lib_cells */$other] 0]
    replace_cell $name $lib_cell
    lassign [probe $group] new_late new_early
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts $out "swap $group $name $master $other [format %.2f [expr {$new_late - $late}]] \
      [format %.2f [expr {$new_early - $early}]]"
  }
}
close $out
puts "CLOCK BALANCE DONE $corner"
