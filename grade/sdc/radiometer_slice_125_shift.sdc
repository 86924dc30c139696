# Radiometer slice, scan shift at 25 MHz, 125 MHz grade
source /opt/signoff/sdc.tcl

# 125 MHz grade. Scan shift keeps its 40 ns, and every port gets half the
# shift period, computed below.
set shift_period 40.0
set shift_half [expr {$shift_period / 2.0}]

# smp_clk, slowed to the tester's shift rate
create_clock -name smp_clk -period $shift_period [get_ports smp_clk]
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

# Shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high for the whole scan session.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports
# Every port gets half the shift period.
set outside [at_mean_arrival smp_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $shift_half $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $shift_half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
