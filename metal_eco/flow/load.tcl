# Metal-only ECO: the spliced layout back into a database, with its checks
source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
read_lef $slice_lef

read_def $level_dir/eco_4_spliced.def
check_placement -verbose
check_antennas
write_db $level_dir/5_route.odb
write_def $level_dir/5_route.def
