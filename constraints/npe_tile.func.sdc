# npe_tile functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test enable
# Shift is a mode of its own, so the scan enable stays low for functional timing.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# inputs, registered in the top, 40% of the period
set clk_outside [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n vec_* ctx_save ctx_load ctx_pattern* ctx_rdata* cfg_* scan_in*}]
set_input_delay {*}$clk_outside -max 400 $tile_inputs
set_input_delay {*}$clk_outside -min 0 $tile_inputs

# outputs, registered in the top, 30% of the period
set tile_outputs [get_ports {tap_* ctx_wdata* stat_* scan_out*}]
set_output_delay {*}$clk_outside -max 300 $tile_outputs
set_output_delay {*}$clk_outside -min 0 $tile_outputs
