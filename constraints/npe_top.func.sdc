# npe_top functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# configuration ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test pins
# scan_mode and scan_en are static in functional operation, and shift is a mode of its own.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# detector interface, west edge
# Delays count from the mean clock arrival at the block's registers.
set clk_outside [at_mean_arrival clk]
set detector_inputs [get_ports det_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 400 $detector_inputs
set_input_delay {*}$clk_outside -min 0 $detector_inputs
set detector_outputs [get_ports det_* -filter "direction == output"]
set_output_delay {*}$clk_outside -max 450 $detector_outputs
set_output_delay {*}$clk_outside -min 0 $detector_outputs

# ring data, south edge, half the ring period each
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 10000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 10000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan data, south edge
# The chains carry no data in functional mode, so their ports get no budget. One main period
# bounds them instead, which leaves the tiles their own port budgets on the way and no endpoint
# open; the chain of the ring domain takes the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]

# asynchronous reset inputs
# rst_n and ring_rst_n enter through two-flop reset synchronizers, so only their first stages
# see them. The bound keeps the port wire within one main period, and hold has no meaning there.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and ring_clk crossings
# The clocks are asynchronous. Configuration and status cross by toggle handshakes with two-flop
# synchronizers, and the data that they qualify is held stable until the receiver has taken it.
# One main period bounds the toggle and its data alike, so the bundle arrives well before the
# synchronized toggle lets the receiver capture it. Hold between asynchronous clocks is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
