# Radiometer back end, slices off: the top runs on with every clamp closed, 512-channel derivative
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name smp_clk -period 8.695 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The host's register clock and the sample clock come from unrelated sources.
# Paths between them stay in the timer (-allow_paths), so that the bounds on
# the register port's crossing below still apply.
set_clock_groups -asynchronous -allow_paths -group [get_clocks smp_clk] -group [get_clocks reg_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset bypass and register holds off.
set_case_analysis 0 [get_ports test_mode]
# The slices are unpowered: the clamp register holds every clamp closed, so
# nothing from a slice reaches the top's registers.
set_case_analysis 0 [get_pins {u_power_sequencer.clamp_open*/Q}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set smp [at_mean_arrival smp_clk]
set reg [at_mean_arrival reg_clk]

# Samples, south edge
set samples [get_ports {sample*_data* sample*_channel* sample*_sweep sample*_valid}]
set_input_delay {*}$smp -max 3.5 $samples
set_input_delay {*}$smp -min 0.0 $samples

# Stream, west edge
set_input_delay {*}$smp -max 3.9 [get_ports axis_tready]
set_input_delay {*}$smp -min 0.0 [get_ports axis_tready]
set stream [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser}]
set_output_delay {*}$smp -max 3.9 $stream
set_output_delay {*}$smp -min 0.0 $stream

# Register port, west edge
set requests [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max 20.0 $requests
set_input_delay {*}$reg -min 0.0 $requests
set answers [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -max 20.0 $answers
set_output_delay {*}$reg -min 0.0 $answers

# Phase switches and regulator, north edge of the west leg
set_output_delay {*}$smp -max 4.8 [get_ports phase_switch*]
set_output_delay {*}$smp -min 0.0 [get_ports phase_switch*]
set_output_delay {*}$smp -max 4.35 [get_ports power_request]
set_output_delay {*}$smp -min 0.0 [get_ports power_request]

# Scan ports, half a period of their chain's clock
set smp_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                            scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$smp -max 4.35 $smp_scan_in
set_input_delay {*}$smp -min 0.0 $smp_scan_in
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$smp -max 4.35 $smp_scan_out
set_output_delay {*}$smp -min 0.0 $smp_scan_out
set_input_delay {*}$reg -max 20.0 [get_ports {scan_in[20]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$reg -max 20.0 [get_ports {scan_out[20]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[20]}]

# Asynchronous inputs
# A reset asserts at once, also through the glitch-free form of its
# synchronizer's bypass multiplexer, and is released through two flops.
# power_good passes a two-flop synchronizer. The bound keeps each within one
# sample clock period, so that the release counted in the specification
# holds, and hold has no meaning on a signal with no clock.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {smp_rst_n reg_rst_n power_good}]
set_false_path -hold -from [get_ports {smp_rst_n reg_rst_n power_good}]

# Register port crossing
# The request and acknowledge levels pass two-flop synchronizers, and the
# address, data and read data are held while their level is up. Each path
# between the clocks must settle within one sample clock period, well inside
# the synchronizers' two cycles, and has no hold relation.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks reg_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks smp_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks reg_clk]
