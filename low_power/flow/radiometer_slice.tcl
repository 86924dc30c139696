# Slice settings of release 2.1, the low-power derivative, read after release 2.0's
source derivative/flow/radiometer_slice.tcl

# Clock tree
# Built for power at the same skew: buffers of at most 4x drive in the trunk
# and of 2x at the leaves, which still meet the slew aim at eight sinks. On
# release 2.0's placement this took the tree from 3.70 to 2.94 mW and its
# levels from 8-10 to 5-6, at 85 ps of skew. The macros keep their own 8x
# buffers and the early clock.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_2}
set clock_tree_options {-sink_clustering_buffer sg13g2_buf_2}

# Power recovery after routing
set routed_stage 5_power
set power_recovery_rounds 3
set power_hold_margin 0.0
set power_setup_margin 0.2
