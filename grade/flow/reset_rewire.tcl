# Reset rewire ECO on the routed top of the 125 MHz grade
# In scan capture smp_rst_n reaches each clock gate's enable straight from its
# pin, through the reset tree. The gates listed in the settings hang at the
# tree's far leaves, where that path missed setup at the slow corner. Their
# reset inputs move to a net near the tree's root, which carries the same
# signal, behind a buffer of their own so that the rest of the tree keeps its
# load, and only the changed nets are routed again.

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from the reset root to a net, through buffers only, or nothing
proc reset_chain {net root} {
  set chain [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $root} {
      return [lreverse $chain]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    lappend chain $net
  }
}

remove_fillers
global_route -start_incremental
set touched {}
set moved_pins {}
foreach gate_pin $reset_rewire_gates {
  lassign [split $gate_pin /] gate_name pin_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "reset rewire: no cell $gate_name"
  }
  set enable [net_driver [[$gate findITerm $pin_name] getNet]]
  set logic [$enable getInst]
  set moved 0
  foreach iterm [$logic getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain [reset_chain [$iterm getNet] $reset_rewire_root]
    if {[llength $chain] <= $reset_rewire_depth + 1} {
      continue
    }
    set old [$iterm getNet]
    set new [lindex $chain $reset_rewire_depth]
    $iterm disconnect
    $iterm connect $new
    lappend touched [$old getName] [$new getName]
    lappend moved_pins "[$logic getName]/[[$iterm getMTerm] getName]"
    puts "reset rewire: [$logic getName]/[[$iterm getMTerm] getName] of $gate_pin from [$old getName] (depth [expr {[llength $chain] - 1}]) to [$new getName] (depth $reset_rewire_depth)"
    set moved 1
  }
  if {!$moved} {
    error "reset rewire: no reset input deeper than $reset_rewire_depth found at $gate_pin"
  }
}
set buffer [insert_buffer -buffer_cell $reset_rewire_buffer -load_pins [get_pins $moved_pins] \
  -buffer_name reset_rewire -net_name reset_rewire]
puts "reset rewire: [get_full_name $buffer] ($reset_rewire_buffer) drives $moved_pins"
lappend touched [get_full_name [get_nets -of_objects [lindex [get_pins $moved_pins] 0]]]
detailed_placement
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reset rewire: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/5_rewire_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_rewire.spef
read_spef $level_dir/5_rewire.spef
report_timing_figures 5_rewire $level_dir/reports/5_rewire.rpt

write_db $level_dir/5_rewire.odb
write_def $level_dir/5_rewire.def
