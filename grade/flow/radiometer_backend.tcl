# Top settings of the 125 MHz grade, read after the 1.0 top's settings
#
# The grade keeps the outline, pins, pin order, notch and TopMetal2 taps of
# release 1.1 and takes the grade's slice views.

# Power grid
# The south buses of slices 1 to 3 are two straps each, 18.12 um wide and
# 6 um apart, where one 42.24 um bus would need slits.
set south_bus_straps 2

# Reset rewire after routing (grade/flow/reset_rewire.tcl). In scan capture
# the reset tree's deepest leaves missed setup at two clock gate enables by
# up to 0.10 ns at the slow corner; their reset inputs move behind a buffer
# of their own on the net two buffers below the bypass mux.
set routed_stage 5_rewire
set reset_rewire_root u_smp_reset.u_bypass
set reset_rewire_depth 2
set reset_rewire_buffer sg13g2_buf_8
set reset_rewire_gates {
  u_readout_buffer.u_capture_gate1.u_cell/GATE
  u_dump_collector.g_stage[1].u_stage_gate.u_cell/GATE
}
