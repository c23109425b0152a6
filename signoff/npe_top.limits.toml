kind = "block"
kit = "asap7"
cells = 30000                  # twice the top estimate of 15,000, tiles and SRAMs aside

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# configuration ring
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# detector interface, west edge
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ring data, half the ring period each
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# static IR drop, 2.0% here and 1.0% in the tile
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis (estimates)
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 3.0

# sustained workload: two updates per cycle, nothing dropped
[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_dropped_vectors"
max = 0

# outline frozen at RTL freeze: 540.000 x 337.500 um die, 1.60:1
[[goal]]
figure = "die_area_um2"
max = 182300
