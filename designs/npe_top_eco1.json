{
 "top": "npe_top",
 "files": [
  "build/eco1/rtl/npe_pkg.sv",
  "build/eco1/rtl/npe_clock_gate.sv",
  "build/eco1/rtl/npe_sync_2ff.sv",
  "build/eco1/rtl/npe_reset_sync.sv",
  "build/eco1/rtl/npe_pipe_reg.sv",
  "build/eco1/rtl/npe_delay_line.sv",
  "build/eco1/rtl/npe_booth_rows.sv",
  "build/eco1/rtl/npe_csa_tree.sv",
  "build/eco1/rtl/npe_square_rows.sv",
  "build/eco1/rtl/npe_beta.sv",
  "build/eco1/rtl/npe_scale.sv",
  "build/eco1/rtl/npe_rotate_sum.sv",
  "build/eco1/rtl/npe_sqrt.sv",
  "build/eco1/rtl/npe_divider.sv",
  "build/eco1/rtl/npe_boundary.sv",
  "build/eco1/rtl/npe_rotation.sv",
  "build/eco1/rtl/npe_regfile.sv",
  "build/eco1/rtl/npe_vec_queue.sv",
  "build/eco1/rtl/npe_scheduler.sv",
  "build/eco1/rtl/npe_staging.sv",
  "build/eco1/rtl/npe_backsub.sv",
  "build/eco1/rtl/npe_tile.sv",
  "build/eco1/rtl/npe_sram_256x64.sv",
  "build/eco1/rtl/npe_sram_64x256.sv",
  "build/eco1/rtl/npe_noise_window.sv",
  "build/eco1/rtl/npe_feeder.sv",
  "build/eco1/rtl/npe_dispatch.sv",
  "build/eco1/rtl/npe_tapbus.sv",
  "build/eco1/rtl/npe_counters.sv",
  "build/eco1/rtl/npe_cfg_active.sv",
  "build/eco1/rtl/npe_ctx_ctrl.sv",
  "build/eco1/rtl/npe_reset_window.sv",
  "build/eco1/rtl/npe_toggle_sender.sv",
  "build/eco1/rtl/npe_toggle_receiver.sv",
  "build/eco1/rtl/npe_ring_regs.sv",
  "build/eco1/rtl/npe_ring_node.sv",
  "build/eco1/rtl/npe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "npe_tb",
  "files": [
   "build/eco1/tb/npe_ring_master.sv",
   "build/eco1/tb/npe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=bypass",
   "+test=lags",
   "+test=head",
   "+test=ring",
   "+test=rst_main",
   "+test=rst_ring",
   "+test=rst_both +verilator+rand+reset+2 +verilator+seed+7",
   "+test=forget",
   "+test=drops",
   "+test=streams"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/npe_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256",
  "npe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/npe_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_updates_per_cycle",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Tradeoffs in Modified Discrete Cosine Transform Implementations (Yang, Shi and Wong, 4th International Conference on ASIC, 2001)"
  ]
 }
}
