# npe_top constraints of one mode and corner for the hand-off, port budgets as plain numbers

source flow/common/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set sign_off_sdc constraints/npe_top.$mode.sdc

# routed top with the tiles as their views of this corner
# The abstracts make the tiles and SRAMs blocks, which the sign-off helper leaves out of the
# mean arrival, as sign-off does.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $sram_lefs { read_lef $lef }
read_lef $::env(TILE_LEF)
foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design npe_top
read_spef $::env(SPEF)

# sign-off constraints on the built tree
# The SDC sets port loads after the first read, and those are timed wrongly until the SPEF is
# read again.
set clock_tree_built 1
read_sdc $sign_off_sdc
read_spef $::env(SPEF)

set raw_sdc $::env(OUT).raw
write_sdc -no_timestamp -digits 4 $raw_sdc

# clock arrival at a reference pin, rising edge
proc arrival {pin side} {
  get_property [get_pins $pin] arrival_${side}_rise
}

# Each budget that counts from a reference register becomes a delay from the clock edge at the
# port. OpenSTA times a -max budget from the pin's late arrival and a -min budget from its early
# one, for outputs as for inputs, so an output's number is its budget less that arrival.
set reference_pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set references {}
set in [open $raw_sdc]
set lines {}
while {[gets $in line] >= 0} {
  if {![regexp $reference_pattern $line -> command budget before pin after]} {
    lappend lines $line
    continue
  }
  set max [regexp {(^| )-max( |$)} "$before $after"]
  set side [expr {$max ? "max" : "min"}]
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + [arrival $pin $side]}]
  } else {
    set delay [expr {$budget - [arrival $pin $side]}]
  }
  regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $before -> clock
  dict set references $clock $pin $side [arrival $pin $side]
  lappend lines [format "%s %.2f %s %s" $command $delay $before $after]
}
close $in
file delete $raw_sdc
if {![dict size $references]} { error "$sign_off_sdc sets no port budget against a reference register" }

# header
set out [open $::env(OUT) w]
puts $out "# npe_top $mode mode at [string toupper $corner] (ps, fF), for the routed block"
puts $out "# Written by flow/npe_top/handoff_sdc.tcl from $sign_off_sdc, on the routed netlist with"
puts $out "# its extracted parasitics and the tiles as their timing views. Clocks are propagated."
puts $out "#"
puts $out "# Every port budget counts from the mean clock arrival at the top's own registers (the"
puts $out "# tiles, SRAMs and clock gates left out), each midway between its early and late arrival."
puts $out "# Here the budget stands as a delay from the clock edge at the clock pin, measured at"
puts $out "# the register nearest that mean: an input's delay is the budget plus the register's"
puts $out "# arrival and an output's the budget less it, late for -max and early for -min."
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set text [lmap {side time} $sides { format "%s %.2f ps" [expr {$side eq "max" ? "late" : "early"}] $time }]
    puts $out "#   $clock: $pin, [join $text {, }]"
  }
}
puts $out "# A layout with another clock tree needs these numbers written again."
puts $out ""
puts $out [join $lines "\n"]
close $out
puts "HANDOFF SDC $mode $corner: [dict size $references] clocks resolved"
