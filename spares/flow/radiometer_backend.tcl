# Top settings of release 1.3: the grade's, and spare clusters
source grade/flow/radiometer_backend.tcl
source spares/flow/common.tcl

# The spared top finishes from its clamp rewire
# (flow/radiometer_backend/clamp_rewire.tcl), without the grade's reset
# rewire. On the layout for the held-request and table-reset repairs, flat
# timing of release 1.3 missed setup at scan_out[13] by 0.025 ns through
# slice 3's clamp, while the top's own timing kept more than 0.35 ns there,
# since the port budgets stand against the slices' registers in flat timing.
# Clamps with less than 0.6 ns of the top's own slack move behind a buffer
# of their own near the clamp register.
set routed_stage 5_clamps
set clamp_rewire_root u_power_sequencer.clamp_open*
set clamp_rewire_clamps g_isolation*.u_clamp.u_cell
set clamp_rewire_depth 2
set clamp_rewire_margin 0.6
set clamp_rewire_buffer sg13g2_buf_8

# Each clamp goes under its slice pin before the spares are placed. Global
# placement may leave a scan output's clamp, which feeds no register in the
# strip, at the far end of its strip, and the slice's small port buffer then
# drives that wire: 850 um in a first trial, which missed scan_out[15] by 0.64 ns.
set place_scripts {spares/flow/clamps.tcl spares/flow/insert.tcl}

# At least 24 clusters: a grid over the west leg and the channel north of
# the slices, and four more beside each of the power sequencer and the
# register file, whose logic a late change most often touches
set spare_pitch {400.0 280.0}
set spare_min_clusters 24
set spare_dense_groups {u_power_sequencer.* 4 u_register_file.* 4}
set spare_dense_radius 120.0

# Setup repair aims 0.3 ns past zero. The capture reset path to slice 3's
# isolation registers, which is the worst path here, read 0.23 ns worse at
# sign-off than in the flow in release 1.2.
set setup_repair_options {-setup_margin 0.3}
