# Power recovery on the routed layout
# Cells on paths with slack are sized down on extracted wires, rerouted and
# extracted again, for any gain. A round that breaks the setup margin, the
# hold margin or a slew or capacitance limit is taken back.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
if {[file exists flow/$::env(LEVEL)/timing.tcl]} {
  source flow/$::env(LEVEL)/timing.tcl
}

read_db $level_dir/5_route.odb
set ::clock_tree_built 1

# Every mode that the level's own stages time: the top adds capture
if {[info procs read_modes] ne ""} {
  read_modes
} else {
  read_sdc $sdc_file
}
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

# Paths through the level's ports keep their cells. The level above times
# them on through its own logic, so their slack here is not spare: sized down
# on a first try, the slice's scan outputs cost the top's scan_out ports
# 0.55 ns.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $test_ports} {
    lappend data_inputs $port
  }
}
set boundary {}
foreach cell [concat [get_fanin -to [all_outputs] -only_cells] [get_fanout -from $data_inputs -only_cells]] {
  if {[get_full_name $cell] ne ""} {
    lappend boundary [get_full_name $cell]
  }
}
set boundary [get_cells [lsort -unique $boundary]]
set_dont_touch $boundary
puts "5_power: [llength $boundary] cells on the ports' paths kept as they are"

# Hold is repaired only where a path misses: padding every end to the
# placement's margin would add delay cells that draw power
repair_routed_timing -recover -all_gains -rounds $power_recovery_rounds -setup_margin $power_setup_margin \
  -hold_margin $power_hold_margin -extract_args [list -ext_model_file $rcx_rules]

unset_dont_touch $boundary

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
