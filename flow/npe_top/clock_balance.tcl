# Clock arrivals of the routed top with every tile linked in, one corner, and what each threshold
# swap of a clock cell of the top would change, for flow/npe_top/clock_balance.py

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

# flops of each group: a tile, or the top's registers on one clock net
# Macros and clock gates stay out, as in flat timing. A tile moves as a whole with its pads; the
# top's registers move with the cells above their own clock net.
set groups [dict create]
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master] || [string match ICG* $master]} continue
  set name [get_full_name $pin]
  if {[regexp {^(u_tile\d)/} $name -> tile]} {
    dict lappend groups $tile $pin
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "clock pin $name has [llength $driver] drivers" }
  dict lappend groups "top:[get_full_name [get_cells -of_objects $driver]]" $pin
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

# SRAM clock pins, which the balance may not make later: their lead on the registers covers the
# SRAM inputs' hold.
set sram_clocks {}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  dict set sram_clocks [get_full_name $cell] [list $pin [get_property $pin arrival_max_rise]]
}
if {![dict size $sram_clocks]} { error "no SRAM clock pin found" }

# Candidates: the trunk buffers and the pads in front of each tile, and every buffer and clock
# gate of the top's own clock network, each in the other flavours of its footprint.
set candidates {}
foreach cell [get_cells -quiet {clk_trunk_* *_clk_pad*}] { lappend candidates $cell }
foreach cell [get_cells -quiet {clk_root_delay* clkbuf_*}] { lappend candidates $cell }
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
    dict for {sram values} $sram_clocks {
      lassign $values pin arrival
      set delta [expr {[get_property $pin arrival_max_rise] - $arrival}]
      if {abs($delta) >= 0.01} { lappend moved [format "sram:%s:%.2f:0" $sram $delta] }
    }
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts $out "swap $name $master $other [join $moved { }]"
  }
}
close $out
puts "CLOCK BALANCE DONE $corner"
