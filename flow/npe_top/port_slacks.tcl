# Setup and hold slack at every port of the routed npe_top under one SDC

source flow/common/platform.tcl

set corner $::env(CORNER)

foreach lib [cell_libraries $corner] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design npe_top
read_spef $::env(SPEF)

# The sign-off SDC finds its reference registers on the built tree; a hand-off SDC stands alone.
set clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

foreach port [get_ports *] {
  if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
  puts [format "PORT %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
puts "SLACKS DONE $corner"
