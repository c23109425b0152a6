kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile estimate of 24,000

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# static IR drop, 1.0% here and 2.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline frozen at RTL freeze: 107.622 x 107.730 um die from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11600
