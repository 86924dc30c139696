# Top clock trees: smp_clk from its south pin up the gap between slices 1 and 2
# to the slices and the top's registers, the top's SRAMs ahead, then repair

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/clock.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/3_place.odb
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM clocks leave the tree and come back ahead of the registers. The slices
# stay on it as sinks, so that the tree balances each slice's clock pin plus
# the insertion delay of its timing view against the top's registers.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    foreach iterm [macro_clock::pins $inst] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    lappend srams $inst
  }
}

# The Liberty fanout limit of 8 binds the tree too, so clusters stay at 8 sinks
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$clock_tree_options
macro_clock::attach $srams smp_clk $macro_clock_lead $macro_clock_buffer
if {[info exists slice_clock_lead]} {
  slice_clock::delay $slices smp_clk $slice_clock_lead $slice_clock_buffers
}
detailed_placement

# Constraints again, now with the tree's latencies behind the port budgets
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_timing_figures 4_cts_tree $level_dir/reports/4_cts_tree.rpt

# Shift paths need hold repair too, so scan_en is left free for it
repair_timing -setup {*}$setup_repair_options
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $level_dir/reports/4_cts_skew.rpt
report_timing_figures 4_cts $level_dir/reports/4_cts.rpt

write_db $level_dir/4_cts.odb
write_def $level_dir/4_cts.def
