# ECO, second stage: detailed routing of the changed nets, antennas and fill

source eco/flow/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl
source eco/flow/record.tcl

read_db $level_dir/eco_1_netlist.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
eco_record::resume $level_dir/eco_start_cells.tsv $level_dir/5_route.steps.tsv

detailed_route -output_drc $level_dir/reports/eco_route_drc.rpt
eco_record::step detailed_route 0

# Antennas on the rerouted nets, then the fillers back into the gaps. The
# repair runs without the 1.0 flow's margin, which would put jumpers into
# over a hundred 1.0 nets that met the rule at sign-off.
repair_antennas $antenna_diode
detailed_placement
detailed_route -output_drc $level_dir/reports/eco_route_drc.rpt
check_antennas
filler_placement $fill_cells
global_connect
check_placement -verbose
eco_record::step fill 0
eco_record::removed $level_dir/frozen_removed.toml
eco_record::unlock

write_db $level_dir/5_route.odb
write_def $level_dir/5_route.def
