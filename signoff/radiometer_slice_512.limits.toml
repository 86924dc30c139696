# Radiometer back end, slice partition, 512-channel derivative: the specification's limits.
# Every limit is the 115 MHz line's; the outline follows at RTL freeze.
# Port budgets of the partition follow the top's floorplan and are kept in its own configuration.

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 17,000 cells; twice that is the ceiling.
cells = 34000

[limits]
# 2% at 1.25 times peak is 1.6% at peak, shared 0.6% slice and 1.0% top.
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "capture"]
period_ns = 8.695

[[timing.clock]]
name = ["smp_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["smp_clk"]
uncertainty_ns = [0.05, 0.26]

# Samples per stream per microsecond on the workload run: 2 samples a beat, a beat a cycle.
[[goal]]
figure = "bench_stream_msps"
min = 230.0
