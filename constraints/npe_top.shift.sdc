# npe_top scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# test pins
# Held high: every scan flop takes its scan input, every clock gate is open and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# ring ports, half the shift period
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# every other port, half the shift period
set clk_outside [at_mean_arrival clk]
set main_inputs [get_ports {rst_n ring_rst_n det_* scan_*} -filter "direction == input"]
set_input_delay {*}$clk_outside -max 5000 $main_inputs
set_input_delay {*}$clk_outside -min 0 $main_inputs
set main_outputs [get_ports {det_* scan_out*} -filter "direction == output"]
set_output_delay {*}$clk_outside -max 5000 $main_outputs
set_output_delay {*}$clk_outside -min 0 $main_outputs

# asynchronous reset inputs
# rst_n and ring_rst_n enter through two-flop reset synchronizers, so only their first stages
# see them. They keep the bound of one shift period, and hold has no meaning there.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and ring_clk crossings
# The shift clocks come from the tester without a fixed phase, and no chain mixes the domains.
# The functional crossings keep a bound of one shift period, and hold between them is meaningless.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
