# Top level settings, by stage of the flow

set design radiometer_backend
set level_dir [expr {[info exists ::env(FLOW_LEVEL_DIR)] ? $::env(FLOW_LEVEL_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set readout_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_masters [list $readout_master $table_master]
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Slice partition
# The slice's abstract and timing views come from its own flow. Until the
# views exist the top is timed without arcs into the slices.
set slice_master radiometer_slice
set slice_dir [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/radiometer_slice/views"}]
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : "$slice_dir/radiometer_slice.lef"}]
set slice_libs {slow radiometer_slice_slow_1p08V_125C.lib fast radiometer_slice_fast_1p32V_m40C.lib}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Constraints of the functional mode, which every stage times with, and of
# scan capture, which the stages from the clock tree on repair as well
# Every mode's constraints are <stem>_<mode>.sdc; a grade names its own stem.
set sdc_stem [expr {[info exists ::env(FLOW_SDC_STEM)] ? $::env(FLOW_SDC_STEM) : "flow/sdc/${design}"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "${sdc_stem}_func.sdc"}]
set capture_sdc_file ${sdc_stem}_capture.sdc

# Floorplan
# The die is 1.5 times as wide as tall, less the notch at its northeast
# corner. Slice offsets are multiples of 3.36 um in x and 30.24 um in y, so
# that the slice's Metal2 to Metal4 tracks and rows line up with the top's.
# The east margin is as wide as a gap, so that it holds a VDD and VSS pair.
set aspect_ratio 1.5
set notch_width_share 0.40
set notch_height_share 0.25
set slice_gap 40.0
set slice_step_x 3.36
set margin_west 30.24
set margin_south 30.24
set min_channel_height 150.0
set core_margin_x 4.80
set core_margin_y 3.78
set row_halo 3.78
set sample_row_margin 20.0

# Clamp strips north of each slice, and the clamp register at their centroid
set clamp_strip_height 34.02
set clamp_register_box {40.0 18.9}

# Readout buffers and master tables, found by master. Buffer 0 and table 0,
# the lower instance names, take the north and the west place.
set macro_halo 20.0
set readout_channel 90.72
set table_gap 40.0

# Sequencers within reach of their pins on the west leg's north edge, in um
set sequencer_patterns {*phase_sequencer* *power_sequencer*}
set sequencer_reach 120.0

# Pins
# Samples stand under their slice's pins; the others are spread from the given
# start along their edge, in the order listed.
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3
set pin_pitch_west 2.88
set pin_pitch_north 3.36
set west_pin_groups {
  axis_tdata axis_tvalid axis_tlast axis_tuser axis_tready
  reg_clk reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_rst_n
  smp_rst_n scan_en test_mode scan_in scan_out
}
set north_pins {phase_switch power_request power_good}

# Power grid
# TopMetal2 carries VDD_SW and VSS across the slices and VDD and VSS over the
# rest. Straps are 13 um wide at a 40 um pitch for the pair, so neighbours
# stand 7 um apart, above the 5 um that TM2.bR asks of lines wider than 5 um,
# and the layer is 65% covered, under its 70% density limit.
set power_net VDD
set switched_net VDD_SW
set ground_net VSS
set rail_width 0.44
set tm2_width 13.0
set tm2_pitch 40.0
set tm1_width 8.0
set tm1_pairs_per_slice 12
set tm1_gap_margin 6.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set tm2_spacing 6.0
set south_strap_width 8.0
set tap_length 20.0
set tap_stub_width 30.0
set tap_stub_overlap 40.0
set south_bus_straps 1

# Scan
# Four chains on smp_clk and one on reg_clk, from scan_in[16] on, since the
# slices hold the first sixteen. The clamp register and the power request
# register stay out of the chains.
set scan_clock_chains {smp_clk 4 16 reg_clk 1 20}
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {u_power_sequencer.clamp_open* u_power_sequencer.power_request*}
set scan_first_stages {*first_stage*}

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.55
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.30}
set test_ports {scan_en test_mode}
set slew_margin 10
set cap_margin 10
set setup_repair_options {}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The finish reads the routed layout of this stage.
set routed_stage 5_route

# Clock tree
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_size 8
set clock_tree_options {}
set macro_clock_buffer sg13g2_buf_8
set clock_max_skew 0.25
set macro_clock_lead 0.5
set hold_margin 0.1

# A grade's own settings, read last when given; without them every setting
# above stands
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
