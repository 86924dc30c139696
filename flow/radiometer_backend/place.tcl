# Top placement: timing-driven global placement, scan chains, port buffers, repair and legalization

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains follow the placed flops, behind the slices' sixteen
foreach {clock chains first_bit} $scan_clock_chains {
  scan::stitch -chains $chains -first_bit $first_bit -clock $clock -exclude $scan_exclude \
    -first_stages $scan_first_stages -scan_in $scan_in_port -scan_out $scan_out_port
}

# A release's own placement steps, where its settings name them
if {[info exists place_scripts]} {
  foreach script $place_scripts {
    source $script
  }
}
global_connect

# Every port that switches gets its own buffer, the scan ports too now that
# they are stitched. The samples' buffers stand in the rows under their pins.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_figures 3_place $level_dir/reports/3_place.rpt

write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
write_verilog $level_dir/3_place.v

# Congestion from a trial global route, kept out of the database
global_route -allow_congestion -verbose -congestion_report_file $level_dir/reports/3_place_congestion.rpt

# Gates: every mode's constraints match, no endpoint is left unconstrained, macros are legal and supplies joined
source flow/common/gates.tcl
gates::check 3_place [list $sdc_file ${sdc_stem}_off.sdc ${sdc_stem}_shift.sdc ${sdc_stem}_capture.sdc]
