# Constraints of one mode, written out with every port budget resolved on the final layout
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach partition $::env(BLACKBOX) {
  read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib
}

read_db $::env(FLOW_LEVEL_DIR)/6_final.odb
read_spef $views/${level}_$corner.spef

# The port budgets refer to the mean clock arrival at the level's registers,
# which the timer names by a reference pin once the tree is propagated.
set ::clock_tree_built 1
set sdc_stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "flow/sdc/${level}"}]
read_sdc ${sdc_stem}_$mode.sdc
write_sdc -no_timestamp $views/${level}_$mode.sdc
