# Power recovery on the routed layout
# Cells on paths with slack are sized down on extracted wires, rerouted and
# extracted again, for any gain. A round that breaks the setup margin, the
# hold margin or a slew or capacitance limit is taken back.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl

read_db $level_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

proc power_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# The timer takes the extracted parasitics only when they are read back
proc report_extracted {stage} {
  global level_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $level_dir/$stage.spef
  read_spef $level_dir/$stage.spef
  report_timing_figures $stage $level_dir/reports/$stage.rpt
}

report_extracted 5_power_before
set before [power_masters]

# Hold is repaired only where a path misses: padding every end to the
# placement's margin would add delay cells that draw power
repair_routed_timing -recover -all_gains -rounds $power_recovery_rounds -setup_margin $power_setup_margin \
  -hold_margin $power_hold_margin -extract_args [list -ext_model_file $rcx_rules]

set resized 0
set removed 0
set after [power_masters]
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[dict get $after $name] ne $master} {
    incr resized
  }
}
puts "5_power: $resized cells resized, $removed removed, [expr {[dict size $after] - [dict size $before] + $removed}] added"

report_extracted 5_power

write_db $level_dir/5_power.odb
write_def $level_dir/5_power.def
