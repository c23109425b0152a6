# Clock arrivals of the routed tile at one corner, grouped by the cell that drives each register's
# clock pin, and what each threshold swap of a clock buffer or clock gate would change, for
# flow/npe_top/clock_balance.py

source flow/common/platform.tcl

set corner $::env(CORNER)
foreach lib [cell_libraries $corner] { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
link_design npe_tile
read_spef $::env(TILE_SPEF)
set clock_tree_built 1
read_sdc constraints/npe_tile.func.sdc
set_propagated_clock [all_clocks]

# groups: the registers behind each leaf cell (a tree buffer or a clock gate)
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "clock pin [get_full_name $pin] has [llength $driver] drivers" }
  dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
}

# Each group's latest late and earliest early arrival, and the flops that give them.
set out [open $::env(OUT) w]
set probes [dict create]
set baseline [dict create]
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
  dict set baseline $group [list $late $early]
  puts $out "group $group [llength $pins] [format %.2f $late] [format %.2f $early]"
}

# candidates: every buffer of the tree and every clock gate, in the other flavours of its
# footprint
set candidates [get_cells -quiet clkbuf_*]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] { lappend candidates $cell }
foreach cell $candidates {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  foreach flavour $vt_flavours {
    set other [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]
    if {$other eq $master} continue
    set lib_cell [lindex [get_lib_cells -quiet */$other] 0]
    if {$lib_cell eq ""} continue
    replace_cell $name $lib_cell
    set moved {}
    dict for {group pins} $probes {
      lassign $pins late_pin early_pin
      lassign [dict get $baseline $group] late early
      set delta_late [expr {[get_property $late_pin arrival_max_rise] - $late}]
      set delta_early [expr {[get_property $early_pin arrival_min_rise] - $early}]
      if {abs($delta_late) >= 0.01 || abs($delta_early) >= 0.01} {
        lappend moved [format "%s:%.2f:%.2f" $group $delta_late $delta_early]
      }
    }
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts $out "swap $name $master $other [join $moved { }]"
  }
}
close $out
puts "CLOCK BALANCE DONE $corner"
