# ECO 1 of npe_top, a quiet tap bus, on release 1.2's routed database
#
# The last station of each tap lane loads zeros in the cycle after an update: an AND gate in
# front of each station register's D pin takes the lane's next valid, and an OR gate at the
# bank's clock-gate enable adds the lane's valid. Lane 1's pattern bit 4 follows det_tap_valid[1].
# Every cell of the start stays where it is; only the new cells are placed.

source flow/common/setup.tcl
source flow/npe_top/corners.tcl
source flow/npe_top/route_settings.tcl

set ::clock_tree_built 1
load_corners start
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report [open $build_dir/eco1_report.txt w]

# The database keeps the brackets of flattened names escaped, as the DEF does.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco1: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
  return $net
}

proc new_cell {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco1: no cell $master" }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::touched_nets [$old getName] }
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

# wiring of every net at the start, to find the nets that the router redid
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  list [$wire length] [$wire getLength]
}
set start_wiring [dict create]
foreach net [$block getNets] {
  dict set start_wiring [$net getName] [wire_signature $net]
}

# start cells are locked, fill aside, which the new cells may displace
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts $report "start cells locked: [llength $locked]"

begin_layout_edits

set new_cells {}
set touched_nets {}
set and_cell AND2x2_ASAP7_75t_L
set or_cell OR2x2_ASAP7_75t_L
set fanout_cell BUFx4_ASAP7_75t_L
set inverter_cell INVx1_ASAP7_75t_L
set station_bits 28

foreach lane {0 1} {
  set prefix u_tapbus.g_lane\[$lane\]
  set valid [find_inst "$prefix.station_valid\[0\]\$_DFF_P_"]
  set gate [find_inst "$prefix.g_station\[0\].u_station_reg.u_gate.u_cell"]
  set registers {}
  for {set bit 0} {$bit < $station_bits} {incr bit} {
    lappend registers [find_inst "$prefix.g_station\[0\].u_station_reg.q\[$bit\]\$_DFF_P_"]
  }

  # lane's next valid: the D net of station_valid[0], which is arrive_valid with the reset
  set valid_next [pin_net $valid D]
  lassign [$valid getLocation] valid_x valid_y
  set load [new_net eco1_lane${lane}_load]
  set buffer [new_cell $fanout_cell eco1_lane${lane}_load_buf $valid_x $valid_y]
  [$buffer findITerm A] connect $valid_next
  [$buffer findITerm Y] connect $load
  lappend touched_nets [$valid_next getName] [$load getName]

  # zeros at the D side
  foreach register $registers {
    regexp {q\\?\[(\d+)\\?\]} [$register getName] -> bit
    lassign [$register getLocation] x y
    set data [new_net eco1_lane${lane}_d$bit]
    set and [new_cell $and_cell eco1_lane${lane}_zero$bit $x $y]
    [$and findITerm A] connect [pin_net $register D]
    [$and findITerm B] connect $load
    [$and findITerm Y] connect $data
    reconnect $register D $data
  }

  # lane's valid, from the inverter on station_valid[0]'s QN, or a new one
  set valid_q NULL
  foreach iterm [[pin_net $valid QN] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
      set valid_q [pin_net $inst Y]
      break
    }
  }
  if {$valid_q eq "NULL"} {
    set valid_q [new_net eco1_lane${lane}_valid]
    set inverter [new_cell $inverter_cell eco1_lane${lane}_valid_inv $valid_x $valid_y]
    [$inverter findITerm A] connect [pin_net $valid QN]
    [$inverter findITerm Y] connect $valid_q
  }
  puts $report "lane $lane: valid [$valid getName], next valid net [$valid_next getName], valid net [$valid_q getName]"

  # clock-gate enable: the old enable or the lane's valid
  lassign [$gate getLocation] x y
  set enable [new_net eco1_lane${lane}_enable]
  set or [new_cell $or_cell eco1_lane${lane}_enable_or $x $y]
  [$or findITerm A] connect [pin_net $gate ENA]
  [$or findITerm B] connect $valid_q
  [$or findITerm Y] connect $enable
  reconnect $gate ENA $enable
  lappend touched_nets [$valid_q getName]
}

# buffer that drives a port's net
proc port_buffer {port} {
  set net [$::block findNet $port]
  if {$net eq "NULL"} { error "eco1: no net of the port $port" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "eco1: $port is not driven by a buffer"
}

# Lane 1's pattern bit 4 follows its valid. Its port buffer takes the net ahead of the port buffer
# of det_tap_valid[1], so that no path runs from one port's net to another port; the tie cell
# keeps its place without a load.
set lane_bit_driver [port_buffer {det_tap_pattern[9]}]
set lane_valid_net [pin_net [port_buffer {det_tap_valid[1]}] A]
puts $report "lane bit: [$lane_bit_driver getName] A from [[pin_net $lane_bit_driver A] getName] to [$lane_valid_net getName]"
reconnect $lane_bit_driver A $lane_valid_net

set touched_nets [lsort -unique $touched_nets]
puts $report "cells added: [llength $new_cells]"
puts $report "nets whose pins changed: [llength $touched_nets]"
puts $report "  [join $touched_nets "\n  "]"

# slack of one end at one corner (ps, the unit of the constraints)
proc end_slack {pin corner side} {
  with_output_to_variable text { report_checks -to $pin -path_delay $side -scenes $corner -format end -digits 4 }
  if {![regexp {(-?\d+\.\d+)\s*\(?(MET|VIOLATED)\)?\s*$} [string trim $text] -> slack]} {
    if {![regexp {(-?\d+\.\d+)\s+(\(MET\)|\(VIOLATED\))} $text -> slack]} { error "eco1: no $side slack at $pin" }
  }
  return $slack
}

# ends of the new paths: the station's D pins, the clock gate's enables and the lane bit's port
set new_ends {}
foreach lane {0 1} {
  set prefix u_tapbus.g_lane\[$lane\]
  for {set bit 0} {$bit < $station_bits} {incr bit} {
    lappend new_ends "$prefix.g_station\[0\].u_station_reg.q\[$bit\]\$_DFF_P_/D"
  }
  lappend new_ends "$prefix.g_station\[0\].u_station_reg.u_gate.u_cell/ENA"
}
lappend new_ends {det_tap_pattern[9]}

proc end_object {name} {
  if {[string match det_tap* $name]} { return [get_ports [string map {[ \\[ ] \\]} $name]] }
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc new_path_slacks {} {
  global new_ends
  set found {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set worst 1e9
      set worst_end ""
      foreach end $new_ends {
        set object [end_object $end]
        set slack [end_slack $object $corner $side]
        if {$slack < $worst} {
          set worst $slack
          set worst_end $end
        }
      }
      dict set found $corner/$side [list $worst $worst_end]
    }
  }
  return $found
}

proc report_new_paths {label} {
  set slacks [new_path_slacks]
  foreach key [dict keys $slacks] {
    lassign [dict get $slacks $key] slack end
    puts $::report [format "%s, new paths, %s: worst %.1f ps at %s" $label $key $slack $end]
  }
  return $slacks
}

# place the new cells, route the changed nets, and time the result
set result [route_layout_edits]
puts $report "placement and routing of the edits: $result"
report_new_paths routed

# hold on the new paths only: a delay cell at each end under the routed margin at FF
set hold_cell HB1xp67_ASAP7_75t_R
set hold_count 0
foreach end $new_ends {
  if {[string match *det_tap* $end]} continue
  set slack [end_slack [end_object $end] FF min]
  if {$slack >= $routed_hold_margin} continue
  incr hold_count
  set net_name eco1_hold_net$hold_count
  set hold_buffer [insert_buffer -load_pins [end_object $end] -buffer_cell $hold_cell \
    -buffer_name eco1_hold$hold_count -net_name $net_name]
  # The command may number the name that it is given: take the cell by the name it returns.
  set hold_name [get_full_name $hold_buffer]
  set hold_inst [$block findInst $hold_name]
  if {$hold_inst eq "NULL"} { error "eco1: hold cell $hold_name is not in the database" }
  lappend new_cells $hold_inst
  puts $report [format "hold: %s at %.1f ps gets %s" $end $slack $hold_name]
}
if {$hold_count} {
  set result [route_layout_edits]
  puts $report "placement and routing of the hold cells: $result"
  report_new_paths "after hold repair"
}
puts $report "hold cells added: $hold_count"
puts $report "cells added in all: [llength $new_cells]"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "  %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# start cells free again, then fill
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement $fill_cells
global_connect
check_placement -verbose

# nets whose wiring changed although their pins did not
set redone {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wiring $name] || $name in $touched_nets} continue
  if {[wire_signature $net] ne [dict get $start_wiring $name]} { lappend redone $name }
}
puts $report "nets that the router redid beyond those whose pins changed: [llength $redone]"
foreach name $redone {
  puts $report "  $name: rerouted by the detailed router beside the edits, with its pins unchanged"
}

foreach corner {SS FF} {
  puts $report [slack_summary $corner]
}
close $report

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
