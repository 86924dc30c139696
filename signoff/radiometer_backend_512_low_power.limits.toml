# Radiometer back end, top level, low-power 512-channel derivative: the specification's limits.
# Every limit of the 512-channel derivative holds, its outline among them.
# The power goal joins from the breakdown of the derivative's power.

kind = "block"
kit = "ihp-sg13g2"

# The top's own logic, about 13,000 cells; twice that is the ceiling.
cells = 26000

[limits]
# 2% at 1.25 times peak is 1.6% at peak, shared 0.6% slice and 1.0% top.
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Power is measured as in the 512-channel derivative: the same corner, the
# same workload run and the same peak window, so that the two compare and
# the static drop is judged at peak.
[power]
corner = "slow_1p08V_125C"
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "off", "capture"]
period_ns = 8.695

[[timing.clock]]
name = ["smp_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["smp_clk"]
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "off", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["sample*"]
modes = ["func", "off", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["axis_*"]
modes = ["func", "off", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["phase_switch*"]
modes = ["func", "off", "capture"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "off", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, and every port in scan shift, gets half its clock's period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_stream_msps"
min = 230.0

# Outline: the four slices of the 52% outline along the south edge, the
# rectangle 1.5 times as wide as tall with its northeast notch; the figure is
# the bounding box, notch included. The row of slices, about 4,318 um with
# its margins, gives a die of about 12,428,000 um2; the ceiling leaves about
# 0.3%.
[[goal]]
figure = "die_area_um2"
max = 12460000
