# Slice clock tree

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/clock.tcl
source flow/common/report.tcl

read_db $level_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source_stage_hooks cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The Liberty fanout limit of 8 binds the tree too, so clusters stay at 8 sinks
set macros [macro_clock::detach]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
macro_clock::attach $macros $clock_port $macro_clock_lead $macro_clock_buffer
global_connect
detailed_placement

# Constraints again, now with the tree's latencies behind the port budgets
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_timing_figures 4_cts_tree $level_dir/reports/4_cts_tree.rpt

# Shift paths need hold repair too, so scan_en is left free for it
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
macro_clock::report_lead 4_cts
report_clock_skew > $level_dir/reports/4_cts_skew.rpt
report_timing_figures 4_cts $level_dir/reports/4_cts.rpt

write_db $level_dir/4_cts.odb
write_def $level_dir/4_cts.def
