# Slice partition settings, by stage of the flow

set design radiometer_slice
set level_dir [expr {[info exists ::env(FLOW_LEVEL_DIR)] ? $::env(FLOW_LEVEL_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Constraints of the functional mode, which every stage times with
# Every mode's constraints are <stem>_<mode>.sdc; a grade names its own stem.
set sdc_stem [expr {[info exists ::env(FLOW_SDC_STEM)] ? $::env(FLOW_SDC_STEM) : "flow/sdc/${design}"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "${sdc_stem}_func.sdc"}]

# Floorplan
# Utilization counts standard cells and macros over the core, routed and without fill.
# The routed cell area is taken as the synthesized cells with their flops swapped for scan flops,
# plus 14% for the clock tree, tie cells and repair. The signed-off slice grew 13.5%, and the
# extra half point keeps the routed utilization under 52% when the placement moves.
set utilization 0.52
set cell_growth 0.14
set channel_width 172.0
set core_margin_x 4.80
set core_margin_y 3.78

# Macro strips from south to north, each found by master and instance name
set macro_strips {
  coefficient RM_IHPSG13_2P_256x32_c2_bm_bist u_correction.* R0
  difference  RM_IHPSG13_2P_256x32_c2_bm_bist u_difference.* MX
  total       RM_IHPSG13_2P_256x32_c2_bm_bist u_total.*      R0
  cross       RM_IHPSG13_2P_512x32_c2_bm_bist u_cross.*      MX
}

# Share of the free height in the south, accumulation and north bands
set band_shares {0.22 0.45 0.33}

# Back-to-back macros stand two rows apart, and rows stop short of every macro edge by the halo
set macro_gap 7.56
set macro_halo_x 4.80
set macro_halo_y 11.34

# Pins
set pin_layer Metal4
set south_pins {sample_data sample_channel sample_sweep sample_valid}
set north_inputs {
  coef_write coef_channel coef_data
  slice_reset accumulate_enable integration_sweeps integration_phase phase_state phase_blank bist_start
  scan_en test_mode scan_in
}
set north_outputs {
  dump_valid dump_part dump_channel dump_data pair_start bist_done bist_fail scan_out
}
set clock_port smp_clk

# Power grid
set power_net VDD_SW
set ground_net VSS
set rail_width 0.44
set top_strap_width 6.0
set rail_via_columns 5
set top_strap_pitch 50.4
set top_strap_offset 12.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# Scan
set scan_chains 4
set scan_enable scan_en
set test_ports {scan_en test_mode}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set scan_first_stages {*first_stage*}

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.60
set tie_outputs {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set slew_margin 10
set cap_margin 10
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Clock tree
set clock_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_cluster_size 8
set clock_tree_options {}
set macro_clock_buffer sg13g2_buf_8
set macro_clock_lead 0.5
set hold_margin 0.1

# Routing and finishing
# The finish reads the routed layout of this stage.
set routed_stage 5_route
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A grade's own settings, read last when given; without them every setting
# above stands
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
  source $::env(FLOW_GRADE_SETTINGS)
}
