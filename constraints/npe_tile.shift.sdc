# npe_tile scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test enable
# Held high: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port at half the shift period
set clk_outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n vec_* ctx_save ctx_load ctx_pattern* ctx_rdata* cfg_* scan_en scan_in*}]
set_input_delay {*}$clk_outside -max 5000 $tile_inputs
set_input_delay {*}$clk_outside -min 0 $tile_inputs
set tile_outputs [all_outputs]
set_output_delay {*}$clk_outside -max 5000 $tile_outputs
set_output_delay {*}$clk_outside -min 0 $tile_outputs
