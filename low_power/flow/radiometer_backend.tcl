# Top settings of release 2.1, the low-power derivative, read after release 2.0's
source derivative/flow/radiometer_backend.tcl

# Clock tree
# Built for power at the same skew limit: buffers of at most 4x drive in the
# trunk and of 2x at the leaves. On release 2.0's placement this took the
# tree from 4.85 to 3.31 mW by the layout tool's estimate. The SRAMs keep
# their own 8x buffers and the early clock, and the slice pins keep theirs.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_2}
set clock_tree_options {-sink_clustering_buffer sg13g2_buf_2}

# Power recovery after routing, keeping the setup margin that the capture
# recovery path needs
set routed_stage 5_power
set power_recovery_rounds 3
set power_hold_margin 0.0
set power_setup_margin 0.3
