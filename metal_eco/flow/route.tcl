# Metal-only ECO, second stage: routing of the changed nets alone
#
# Every other net arrives as special wiring with its exact shapes, clock nets
# included, so the router keeps clear of it and moves none of it; only the
# nets that the first stage listed get new wire. Antennas on them are met by
# metal bridges, as no cell may be added.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
read_lef $slice_lef

read_def $level_dir/eco_2_held.def
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose
detailed_route -no_timing -bridge_antennas -output_drc $level_dir/reports/eco_route_drc.rpt
check_antennas
write_def $level_dir/eco_3_routed.def
