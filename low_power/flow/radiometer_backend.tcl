# Top settings of release 2.1, the low-power derivative, read after release 2.0's
source derivative/flow/radiometer_backend.tcl

# Clock tree
# Built for power at the same skew limit: 2x buffers at the leaves, with
# release 2.0's buffers in the trunk. On release 2.1's placement the layout
# tool's estimate put the tree at 4.03 mW against 5.02 mW with release 2.0's
# tree, and the registers' mean clock 0.18 ns later. A trunk of 4x buffers
# alone gave 3.61 mW, but twelve levels and a mean 0.91 ns later, and left
# the capture recovery path 0.08 ns. The SRAMs keep their own 8x buffers and
# the early clock, and the slice pins keep theirs.
set clock_tree_options {-sink_clustering_buffer sg13g2_buf_2}

# No power recovery after routing: on release 2.1's routed top it sized
# 866 cells down and saved 0.016 mW at the peak and 0.015 mW over an
# integration, against the same layout without it.

# Hold ECO after routing. In the flat timing across the hierarchy the
# slices' registers set the ports' reference, about 0.2 ns ahead of the
# clocks of the top's gated registers. Each delay cell answers a hold miss at
# a scan input that the flat timing showed while the top's own run passed,
# ahead of the register that the input reaches first: scan_in[17] by 0.024
# ns, and scan_in[18] by up to 0.078 ns, which takes the larger cell.
set routed_stage 5_eco
set hold_eco_inputs {
  scan_in[17] sg13g2_dlygate4sd1_1
  scan_in[18] sg13g2_dlygate4sd3_1
}

# Slice clocks
# Release 2.1's slice view gives 1.824 ns of insertion delay at the slow
# corner (max_clock_tree_path at the smallest slew; release 2.0's gave
# 1.889 ns), and its registers average 0.210 ns later behind the pin than
# release 2.0's 1.535 ns, since its tree has fewer and weaker buffers. The
# lead is that mean, 1.745 ns, plus the 0.13 ns by which the top's registers
# move earlier from the tree's estimate to extraction.
set slice_clock_lead 1.875
