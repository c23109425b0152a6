{
 "top": "npe_top",
 "files": [
  "rtl/npe_pkg.sv",
  "rtl/npe_clock_gate.sv",
  "rtl/npe_sync_2ff.sv",
  "rtl/npe_reset_sync.sv",
  "rtl/npe_pipe_reg.sv",
  "rtl/npe_delay_line.sv",
  "rtl/npe_booth_rows.sv",
  "rtl/npe_csa_tree.sv",
  "rtl/npe_square_rows.sv",
  "rtl/npe_beta.sv",
  "rtl/npe_scale.sv",
  "rtl/npe_rotate_sum.sv",
  "rtl/npe_sqrt.sv",
  "rtl/npe_divider.sv",
  "rtl/npe_boundary.sv",
  "rtl/npe_rotation.sv",
  "rtl/npe_regfile.sv",
  "rtl/npe_vec_queue.sv",
  "rtl/npe_scheduler.sv",
  "rtl/npe_staging.sv",
  "rtl/npe_backsub.sv",
  "rtl/npe_tile.sv",
  "rtl/npe_sram_256x64.sv",
  "rtl/npe_sram_64x256.sv",
  "rtl/npe_noise_window.sv",
  "rtl/npe_feeder.sv",
  "rtl/npe_dispatch.sv",
  "rtl/npe_tapbus.sv",
  "rtl/npe_counters.sv",
  "rtl/npe_cfg_active.sv",
  "rtl/npe_ctx_ctrl.sv",
  "rtl/npe_reset_window.sv",
  "rtl/npe_toggle_sender.sv",
  "rtl/npe_toggle_receiver.sv",
  "rtl/npe_ring_regs.sv",
  "rtl/npe_ring_node.sv",
  "rtl/npe_top.sv"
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
   "tb/npe_ring_master.sv",
   "tb/npe_tb.sv"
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
   "+test=scan_shift,head",
   "+test=ring",
   "+test=rst_edges,rst_main",
   "+test=rst_ring",
   "+test=rst_both +verilator+rand+reset+2 +verilator+seed+7",
   "+test=forget",
   "+test=drops",
   "+test=parking_full,streams"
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
