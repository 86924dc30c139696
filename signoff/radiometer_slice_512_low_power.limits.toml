# Radiometer back end, slice partition, low-power 512-channel derivative: the specification's limits.
# Every limit of the 512-channel derivative holds, its outline among them.
# The power goal joins from the breakdown of the derivative's power.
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

# Power is measured as in the 512-channel derivative: the same corner, the
# same workload run and the same peak window, so that the two compare and
# the static drop is judged at peak.
[power]
corner = "slow_1p08V_125C"
workload = "test=workload,seed=9"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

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

# Outline at the specification's 52% slice utilization. The frozen netlist's
# routed standard cells and the four macros (about 1,002,700 um2) over 52%
# need a core of about 1,928,200 um2. At the 1,020 um core width that the
# channel under the top's notch sets, this is 501 rows, and with the core
# margin a die of about 1,957,600 um2 (the bounding box). The ceiling leaves
# about one placement row.
[[goal]]
figure = "die_area_um2"
max = 1962000
