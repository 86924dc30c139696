# Settings of the faulty placement: the plan of one macro strip, pins and one chain
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist}
set utilization 0.52
set macro_strips {
  coefficient RM_IHPSG13_2P_256x32_c2_bm_bist *coef* R0
}
set macro_halo_x 4.80
set macro_halo_y 11.34
set south_pins {sample_data sample_channel sample_sweep sample_valid}
set north_inputs {scan_in}
set north_outputs {scan_out}
set clock_port smp_clk
set max_routing_layer Metal5
set power_net VDD_SW
set ground_net VSS
set scan_chains 1
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}
set scan_first_stages {*first_stage*}
