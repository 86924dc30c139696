# Top routing: global route, repair on its wires, antennas, fill, detailed route

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/4_cts.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $level_dir/reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the global routes, which foretell the extracted wires better than placement did
global_route -start_incremental
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup {*}$setup_repair_options
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_figures 5_global_route $level_dir/reports/5_global_route.rpt

repair_antennas $antenna_diode -ratio_margin 30
detailed_placement
check_placement -verbose

# Fences
# Once every cell is legal the fences are dropped, ahead of the fill. Read back
# from the DEF, some members with bracketed names lose their group and then
# count as cells outside their fence.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Fill cells only: the kit's decap cells break Metal1 spacing next to some cells
filler_placement $fill_cells
global_connect

detailed_route -output_drc $level_dir/reports/5_route_drc.rpt
write_db $level_dir/5_route.odb
write_def $level_dir/5_route.def
