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
# clamp register's repair left the scan-out clamps at the end of long enable
# chains, and flat timing missed setup at scan_out[3] by 0.168 ns, 0.24 ns
# worse than the top's own timing, since there the port budgets stand against
# the slices' registers. This stage times the ECO at its global route, which
# read the scan-out paths up to 0.72 ns better than sign-off on the routed
# ECO, so every scan-out clamp with less than 1.5 ns there moves. The
# register's output net itself is the target: two cells below it, slice 3's
# clamps already hung on a weak inverter's heavy net. One buffer serves the
# two west slices and one the two east slices, since the register's output
# may drive eight pins.
set clamp_rewire_groups {0 "0 and 1" 1 "0 and 1" 2 "2 and 3" 3 "2 and 3"}
set clamp_rewire_root u_power_sequencer.clamp_open*
set clamp_rewire_clamps g_isolation*.u_clamp.u_cell
set clamp_rewire_depth 0
set clamp_rewire_margin 1.5
set clamp_rewire_buffer sg13g2_buf_8
