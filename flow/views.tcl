# Timing view and parasitics of a finished level at one corner
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries of the corner
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach partition $::env(BLACKBOX) {
  read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib
}

read_db $::env(FLOW_LEVEL_DIR)/6_final.odb

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same
# parasitics. The timer reads wires only from a SPEF.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# Timing model
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
