# Radiometer back end, slice partition, 125 MHz grade: the specification's limits.
# Every limit but the period and the stream rate is the 115 MHz grade's.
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
period_ns = 8.0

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
min = 250.0

# The 115 MHz grade's outline, kept by this grade. At the specification's 52%
# slice utilization, the 115 MHz netlist's routed standard cells and the four
# macros (about 721,300 um2) need a core of about 1,387,200 um2; with the core
# margin that is a die of about 1,411,000 um2 (the bounding box). The ceiling
# leaves about one placement row.
[[goal]]
figure = "die_area_um2"
max = 1415000
