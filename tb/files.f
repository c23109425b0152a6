// testbench sources in dependency order; the ICG cell model is added from the kit by tools/simulate.mk
rtl/npe_pkg.sv
rtl/npe_booth_rows.sv
rtl/npe_csa_tree.sv
rtl/npe_clock_gate.sv
rtl/npe_pipe_reg.sv
rtl/npe_backsub.sv
rtl/npe_beta.sv
rtl/npe_delay_line.sv
rtl/npe_divider.sv
rtl/npe_rotate_sum.sv
rtl/npe_scale.sv
rtl/npe_sqrt.sv
rtl/npe_square_rows.sv
rtl/npe_boundary.sv
rtl/npe_cfg_active.sv
rtl/npe_counters.sv
rtl/npe_ctx_ctrl.sv
rtl/npe_dispatch.sv
rtl/npe_noise_window.sv
rtl/npe_feeder.sv
rtl/npe_regfile.sv
rtl/npe_reset_sync.sv
rtl/npe_sync_2ff.sv
rtl/npe_reset_window.sv
rtl/npe_ring_regs.sv
rtl/npe_toggle_receiver.sv
rtl/npe_toggle_sender.sv
rtl/npe_ring_node.sv
rtl/npe_rotation.sv
rtl/npe_scheduler.sv
rtl/npe_sram_256x64.sv
rtl/npe_sram_64x256.sv
rtl/npe_staging.sv
rtl/npe_tapbus.sv
rtl/npe_vec_queue.sv
rtl/npe_tile.sv
rtl/npe_top.sv
rtl/models/fakeram7_64x256.sv
rtl/models/fakeram_256x64.sv
tb/npe_ring_master.sv
tb/npe_tb.sv
