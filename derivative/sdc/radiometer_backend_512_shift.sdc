# Radiometer back end, scan shift at 25 MHz, 512-channel derivative
source /opt/signoff/sdc.tcl

# Clocks, both at the tester's shift rate
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester drives the two clock pins from separate channels, with no fixed
# phase. Paths between them stay in the timer (-allow_paths), so that the
# bounds on the register port's crossing below still apply.
set_clock_groups -asynchronous -allow_paths -group [get_clocks smp_clk] -group [get_clocks reg_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high for the whole scan session.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports smp_rst_n]
# Released with smp_rst_n, as the chains of both domains shift together.
set_case_analysis 1 [get_ports reg_rst_n]
# The clamp and regulator registers hold in test mode, and the tester set
# the slices on before raising it: clamps open, power requested.
set_case_analysis 1 [get_pins {u_power_sequencer.clamp_open*/Q}]
# Held with the clamps, so the regulator keeps the slices powered.
set_case_analysis 1 [get_pins {u_power_sequencer.power_request*/Q}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set smp [at_mean_arrival smp_clk]
set reg [at_mean_arrival reg_clk]

# Ports
# Every port gets half the shift period of its clock. The register port and
# the reg_clk chain belong to reg_clk, all else to smp_clk.
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[20]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[20]}]
set smp_inputs [get_ports {sample*_data* sample*_channel* sample*_sweep sample*_valid axis_tready scan_en test_mode
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                           scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set smp_outputs [get_ports {axis_tdata* axis_tvalid axis_tlast axis_tuser phase_switch* power_request
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                            scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$smp -max 20.0 $smp_inputs
set_input_delay {*}$smp -min 0.0 $smp_inputs
set_output_delay {*}$smp -max 20.0 $smp_outputs
set_output_delay {*}$smp -min 0.0 $smp_outputs
set_input_delay {*}$reg -max 20.0 $reg_inputs
set_input_delay {*}$reg -min 0.0 $reg_inputs
set_output_delay {*}$reg -max 20.0 $reg_outputs
set_output_delay {*}$reg -min 0.0 $reg_outputs

# Asynchronous input
# power_good reaches the first flop of its synchronizer and, in test mode,
# the clamp register's asynchronous clear through the reset selection ahead
# of it, so that a regulator trip closes the clamps with the clock stopped.
# The bound keeps both within one functional sample clock period (8.695 ns),
# far inside the 50 ns that the regulator allows, and hold is meaningless on
# a signal with no clock.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports power_good]
set_false_path -hold -from [get_ports power_good]

# Register port crossing
# The request and acknowledge levels pass two-flop synchronizers, and the
# address, data and read data are held while their level is up. Each path
# between the clocks must settle within one sample clock period, well inside
# the synchronizers' two cycles, and has no hold relation.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks reg_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks smp_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks reg_clk]
