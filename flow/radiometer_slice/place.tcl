# Slice placement

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

read_db $level_dir/2_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source_stage_hooks place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The macros will be clocked ahead of the registers. The placer is told now, and the tree builds it later.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ *CLK"]
  }
}
set_clock_latency [expr {-$macro_clock_lead}] $macro_clock_pins

global_placement -timing_driven -routability_driven -density $place_density

# Chains follow the placed flops
scan::stitch -chains $scan_chains -clock $clock_port -exclude $scan_exclude \
  -first_stages $scan_first_stages -scan_in $scan_in_port -scan_out $scan_out_port

# Every port gets its own buffer, and every tied pin its own tie cell, because one tie cell for many pins
# drives reset pins all over the band with slow edges
buffer_ports

# Timing-driven placement already buffered some ports and left the buffer at
# its loads' centroid, up to a millimetre from the pin. That wire stays on the
# port net, where the slice's timing view can only show it as pin capacitance.
# So each port's own buffer moves to its pin, and the port net is frozen.
# The scan ports keep the buffers that the stitching placed.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name eq $clock_port
      || [string match scan_* $name] || $name in $test_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  set_dont_touch [get_nets -of_objects [get_ports $name]]
}
foreach tie $tie_outputs {
  repair_tie_fanout $tie
}

# A release's own placement steps, where its settings name them
if {[info exists place_scripts]} {
  foreach script $place_scripts {
    source $script
  }
}
global_connect

# The functional constraints hold the test ports at 0, and repair leaves the nets of such ports
# unbuffered. They are freed for the repair, which gives scan_en its own buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $test_ports]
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
gates::check 3_place [concat [list $sdc_file] [lsort [glob ${sdc_stem}_shift.sdc ${sdc_stem}_capture.sdc]]]
