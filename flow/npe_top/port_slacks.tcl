# Setup and hold slack at every port of the routed npe_top under one SDC

source flow/common/platform.tcl

set corner $::env(CORNER)

# With the abstracts, as for the sign-off SDC, the tiles and SRAMs are blocks.
if {[info exists ::env(TILE_LEF)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lef $sram_lefs { read_lef $lef }
  read_lef $::env(TILE_LEF)
}
foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design npe_top
read_spef $::env(SPEF)

# The sign-off SDC finds its reference registers on the built tree. A hand-off SDC stands alone.
if {[info exists ::env(TILE_LEF)]} { set clock_tree_built 1 }
read_sdc $::env(SDC)
read_spef $::env(SPEF)

foreach port [get_ports *] {
  if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
  puts [format "PORT %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
puts "SLACKS DONE $corner"
