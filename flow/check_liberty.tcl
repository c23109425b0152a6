# Port timing of npe_top at one corner, from its Liberty model or flat with every tile copy

source flow/common/platform.tcl

set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# The model stands in a wrapper that joins each of its pins straight to a port of the same name.
foreach lib [cell_libraries $corner] { read_liberty $lib }
if {[info exists ::env(MODEL_LIB)]} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design npe_top_model
} else {
  foreach lib $sram_libs { read_liberty $lib }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design npe_top
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}

# clocks, test pins and derates of the functional mode
# Neither session adds uncertainty. The derates act on the model's arcs as on any cell, as they
# will in the timing of the SoC, and on every cell and wire of the flat design.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# ports at the clock edge
# Each input and output counts from the edge at the clk or ring_clk pin, with no driver and
# the 5 fF load of the sign-off SDC.
set clocked_ports [dict create \
  clk [get_ports det_* -filter "direction == input"] \
  ring_clk [get_ports ring_in_*]]
set clocked_outputs [dict create \
  clk [get_ports det_* -filter "direction == output"] \
  ring_clk [get_ports ring_out_*]]
dict for {clock ports} $clocked_ports { set_input_delay 0 -clock $clock $ports }
dict for {clock ports} $clocked_outputs { set_output_delay 0 -clock $clock $ports }
set_load 5 [all_outputs]
if {![info exists ::env(MODEL_LIB)]} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
}

# worst slack through each port
# An input gives its setup and hold requirement at the pin, an output its latest and earliest
# clock to output, each against its own clock's period.
foreach {clock ports} [concat $clocked_ports $clocked_outputs] {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $ports] {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts [format "PORT %s %s %s %.3f %s %s" [get_full_name $port] [get_property $port direction] \
      $clock $period $late $early]
  }
}
puts "LIBERTY CHECK DONE $corner"
