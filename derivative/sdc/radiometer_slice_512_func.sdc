# Radiometer slice, functional mode, 512-channel derivative
source /opt/signoff/sdc.tcl

# smp_clk
create_clock -name smp_clk -period 8.695 [get_ports smp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the test controls at their inactive level.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival smp_clk]

# Samples, south edge
# The top's budget of 3.5 ns plus its port buffer and the short wire to our pins.
set samples [get_ports {sample_data* sample_channel* sample_sweep sample_valid}]
set_input_delay {*}$outside -max 4.0 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Control from the top, north edge
set controls [get_ports {slice_reset accumulate_enable integration_sweeps* integration_phase* phase_state phase_blank
                         coef_write coef_channel* coef_data* bist_start scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4.35 $controls
set_input_delay {*}$outside -min 0.0 $controls

# Dump bus, north edge
# Each bit passes a clamp and lands in a register of the top in the strip just north of us.
set dump [get_ports {dump_valid dump_part dump_channel* dump_data*}]
set_output_delay {*}$outside -max 2.0 $dump
set_output_delay {*}$outside -min 0.0 $dump

# Status and scan outputs
set status [get_ports {pair_start bist_done bist_fail scan_out*}]
set_output_delay {*}$outside -max 4.35 $status
set_output_delay {*}$outside -min 0.0 $status
