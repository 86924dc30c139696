# Top settings of release 2.0, the 512-channel derivative, read after the 1.0 top's settings
#
# The outline, notch, taps and regions follow from the derivative slice's
# abstract as in 1.x; only what the larger memories and spare cells change
# is set here.

# Kit
set readout_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set macro_masters [list $readout_master $table_master]

# Floorplan
# The readout channel is eight rows wider than in 1.x. At 90.72 um the trial
# route after placement put 130 gcell edges over their adjusted capacity,
# about a hundred of them in the channel and at its east end, where the
# stream and dump logic meets the pins of both buffers. At 120.96 um it put
# 37 over in the whole die, three of them there.
set readout_channel 120.96

# Power grid
# The south buses of slices 1 to 3 are two straps each, 18.12 um wide and
# 6 um apart, where one 42.24 um bus would need slits, as in the grade.
set south_bus_straps 2

# Spare clusters of release 1.3: clamps under their slice pins first, then
# at least 24 clusters over the west leg and the channel, four more beside
# each of the power sequencer and the register file
source spares/flow/common.tcl
set place_scripts {spares/flow/clamps.tcl spares/flow/insert.tcl}
set spare_pitch {400.0 280.0}
set spare_min_clusters 24
set spare_dense_groups {u_power_sequencer.* 4 u_register_file.* 4}
set spare_dense_radius 120.0

# Placement and routing
# Setup repair aims 0.3 ns past zero, as in release 1.3. The capture reset
# path to slice 3's isolation registers, the worst path here, read 0.145 ns
# worse at sign-off than in the flow on the first layout.
set setup_repair_options {-setup_margin 0.3}

# Clock tree
# The slice's timing views give its latest register as the clock pin's
# insertion delay (1.889 ns at the slow corner), but its registers average
# 1.535 ns behind the pin. The tree balances the pin plus the latest one
# against the top's registers, so the slices' registers came out 0.46 ns
# ahead of the top's. Buffers ahead of each slice pin bring the pin to the
# top's register mean less the lead. The lead is the slice's register mean
# plus 0.13 ns, by which the top's registers move earlier from the tree's
# estimate to extraction. The smallest clock buffer is left out, since it
# gave a slice pin 0.17 ns of slew.
set slice_clock_lead 1.665
set slice_clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

# Clamp rewire after routing (flow/radiometer_backend/clamp_rewire.tcl). Slice 0's
# scan-out clamps sat at the end of a fourteen-cell repair chain on the clamp
# enable and missed their output budget by up to 0.127 ns at the slow corner.
# Clamps with less than 0.2 ns of slack move behind a buffer of their own on
# the net two cells below the clamp register.
set routed_stage 5_clamps
set clamp_rewire_root u_power_sequencer.clamp_open*
set clamp_rewire_clamps g_isolation*.u_clamp.u_cell
set clamp_rewire_depth 2
set clamp_rewire_margin 0.2
set clamp_rewire_buffer sg13g2_buf_8
