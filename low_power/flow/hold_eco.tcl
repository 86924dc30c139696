# Hold ECO on the routed top
# Delay cells go ahead of the loads whose hold the flat timing across the
# hierarchy misses, where the slices' registers set the ports' reference;
# the changed nets are routed again and the fillers put back.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/5_route.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set touched {}
# The register pin that a scan input reaches through its port buffers
proc scan_input_load {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "hold eco: $port reaches [llength $loads] pins on [$net getName]"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set net [[$inst findITerm X] getNet]
  }
}

foreach {port cell} $hold_eco_inputs {
  set pin [scan_input_load $port]
  set load [get_pins $pin]
  if {[llength $load] != 1} {
    error "hold eco: $pin names [llength $load] pins"
  }
  set old [get_full_name [get_nets -of_objects $load]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name hold_eco -net_name hold_eco]
  lappend touched $old [get_full_name [get_nets -of_objects $load]]
  puts "hold eco: [get_full_name $buffer] ($cell) ahead of $pin, from $port"
}
detailed_placement
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hold eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/5_eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_eco.spef
read_spef $level_dir/5_eco.spef
report_timing_figures 5_eco $level_dir/reports/5_eco.rpt

write_db $level_dir/5_eco.odb
write_def $level_dir/5_eco.def
