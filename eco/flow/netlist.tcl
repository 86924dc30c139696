# ECO, first stage: the 1.0 routed top takes on the patched netlist
#
# Every 1.0 cell is locked in place. The netlist update brings in the changed
# registers' fan-in cones and removes the gates that no longer serve; the new
# cells are placed beside the logic that they join, repaired and routed
# globally. Fillers make room where a new cell needs it.

source eco/flow/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl
source eco/flow/clock_leaves.tcl
source eco/flow/record.tcl
source tools/eco_layout.tcl
source flow/radiometer_backend/scan_out_clamps.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
eco_record::start $level_dir/eco_start_cells.tsv $level_dir/eco_1_netlist.steps.tsv

# 1.0 cells stay where they are
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match $fill_pattern [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# Patched netlist
eco_layout::open_edits
eco_layout::take_netlist $::env(ECO_TARGET)
global_connect
eco_record::step netlist

# The 1.0 cells that remain also keep their sizes
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_record::start $name] && ![string match $fill_pattern [[$inst getMaster] getName]]} {
    lappend frozen $inst
  }
}
set_dont_touch $frozen
puts "eco: [llength $frozen] cells of release 1.0 kept as they are"

# New flops on the nearest clock leaves with room
set new_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst isDoNotTouch]} continue
  if {[[$inst getMaster] isSequential]} { lappend new_flops $inst }
}
eco_layout::place_edits
eco_clock::attach $new_flops $clock_leaf_pattern $clock_cluster_size $clock_leaf_reach
global_connect
eco_layout::place_edits
eco_record::step placement
report_timing_figures eco_placement $level_dir/reports/eco_placement.rpt
write_db $level_dir/eco_placement.odb

# Repair of the new logic and of the nets that it loads
estimate_parasitics -global_routing
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_case_analysis 0 [get_ports $scan_enable]
global_connect

# Scan-out clamps that the repair left at the end of a long enable chain
set groups [scan_out_clamps::select $block $clamp_rewire_root $clamp_rewire_clamps $clamp_rewire_margin \
  $clamp_rewire_groups]
scan_out_clamps::move $groups $clamp_rewire_depth $clamp_rewire_buffer
global_connect
eco_layout::place_edits

# The slice's abstract has no antenna figures for the router's own check, so
# a rerouted net into a slice input gets a diode beside that pin, as the 1.0
# flow's antenna repair could not judge it either.
set diodes 0
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $slice_master || ![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "eco_diode_${diodes}"]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin xCenter] [expr {[$pin yMax] + 2 * [$block getDbUnitsPerMicron]}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "eco: $diodes diodes beside the slice inputs of rerouted nets"
global_connect
eco_layout::place_edits
global_route -end_incremental
estimate_parasitics -global_routing
eco_record::step repair
report_timing_figures eco_global_route $level_dir/reports/eco_global_route.rpt

write_db $level_dir/eco_1_netlist.odb
