{
 "top": "npe_tile",
 "files": [
  "rtl/npe_pkg.sv",
  "rtl/npe_clock_gate.sv",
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
  "rtl/npe_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "npe_tile_tb",
  "files": [
   "tb/npe_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=queue",
   "+test=bypass",
   "+test=enable",
   "+test=context",
   "+test=forget",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+7"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/npe_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/npe_tile.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_updates_per_cycle",
  "claimed": 0.25
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Tradeoffs in Modified Discrete Cosine Transform Implementations (Yang, Shi and Wong, 4th International Conference on ASIC, 2001)"
  ]
 }
}
