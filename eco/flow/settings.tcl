# ECO settings, on top of the 1.0 top's own

source flow/radiometer_backend/settings.tcl

set fill_pattern sg13g2_fill_*

# New flops join 1.0 smp_clk leaves within this reach, in um
set clock_leaf_pattern clknet_leaf_*_smp_clk
set clock_leaf_reach 60.0

# Hold repair pads only what the edit brought close to a miss. The 1.0 top
# left some paths into the slices between 0.05 and 0.1 ns, as its sign-off
# accepted them, and those stay as they are.
set eco_hold_margin 0.05
