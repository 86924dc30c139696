# Stage gates on the placed slice with a constraint file given in GATE_SDC
source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/gates.tcl
read_db $level_dir/3_place.odb
gates::check 3_place [list $env(GATE_SDC)]
