# Clamp rewire ECO on a routed top
# Scan-out clamps short of the settings' margin move behind buffers of their
# own near the clamp register (flow/radiometer_backend/scan_out_clamps.tcl).
# Only the changed nets are routed again.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl
source flow/radiometer_backend/scan_out_clamps.tcl

read_db $level_dir/5_route.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The timer reads wires only from a SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef

set block [ord::get_db_block]
set groups [scan_out_clamps::select $block $clamp_rewire_root $clamp_rewire_clamps $clamp_rewire_margin]

remove_fillers
global_route -start_incremental
set touched [scan_out_clamps::move $groups $clamp_rewire_depth $clamp_rewire_buffer]
detailed_placement
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clamp rewire: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/5_clamps_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_clamps.spef
read_spef $level_dir/5_clamps.spef
report_timing_figures 5_clamps $level_dir/reports/5_clamps.rpt

write_db $level_dir/5_clamps.odb
write_def $level_dir/5_clamps.def
