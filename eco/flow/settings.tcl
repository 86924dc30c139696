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

# Scan-out clamps (flow/radiometer_backend/scan_out_clamps.tcl). The new
# clamp register's repair left slice 0's scan-out clamps eight cells down an
# enable chain, and flat timing missed setup at scan_out[3] by 0.168 ns, 0.24
# ns worse than the top's own timing, since there the port budgets stand
# against the slices' registers. Clamps with less than 0.5 ns of the top's
# own slack move behind a buffer of their own near the clamp register.
set clamp_rewire_root u_power_sequencer.clamp_open*
set clamp_rewire_clamps g_isolation*.u_clamp.u_cell
set clamp_rewire_depth 2
set clamp_rewire_margin 0.5
set clamp_rewire_buffer sg13g2_buf_8
