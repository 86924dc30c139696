# Clamp rewire ECO on the routed top of release 2.0
# A scan-out port takes a slice's chain through a clamp, so the clamp enable's
# arrival counts against the port's output budget. Repair buffers the enable
# from the clamp register as one long chain, and the clamps at its far end
# can miss setup at the slow corner. Those whose port path has less slack
# than the settings' margin move, one slice at a time, to a buffer of their
# own on the chain's net at the settings' depth, with the register's
# polarity. Only the changed nets are routed again.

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
# The timer reads wires only from a SPEF
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_route.spef
read_spef $level_dir/5_route.spef

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from the root register's output to a net, each with its inversions,
# through buffers and inverters only, or nothing
proc enable_chain {net root_pattern} {
  set chain {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $root_pattern [$inst getName]]} {
      set chain [linsert $chain 0 $net]
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set chain [linsert $chain 0 $net]
    set net [[$inst findITerm A] getNet]
  }
  set inversions 0
  set result {}
  foreach net $chain {
    set driver [[net_driver $net] getInst]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    lappend result [list $net [expr {$inversions % 2}]]
  }
  return $result
}

# Clamps whose output reaches an output port through buffers only
proc port_clamps {} {
  set clamps {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match $::clamp_rewire_clamps [$inst getName]]} {
        lappend clamps [list $inst [$bterm getName]]
        break
      }
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $clamps
}

# Enable pins to move, grouped by slice
set groups {}
foreach item [port_clamps] {
  lassign $item clamp port
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports $port]] 0]
  if {$path eq ""} {
    error "clamp rewire: no timed path to $port"
  }
  set slack [get_property $path slack]
  puts [format "clamp rewire: %s behind %s, %.3f ns" $port [$clamp getName] $slack]
  if {$slack >= $clamp_rewire_margin} {
    continue
  }
  foreach iterm [$clamp getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain [enable_chain [$iterm getNet] $clamp_rewire_root]
    if {![llength $chain]} {
      continue
    }
    if {![regexp {g_isolation\\?\[([0-9]+)\\?\]} [$clamp getName] -> slice]} {
      error "clamp rewire: no slice index in [$clamp getName]"
    }
    dict lappend groups $slice [list $iterm $chain $port $slack]
  }
}
if {![dict size $groups]} {
  error "clamp rewire: no scan-out clamp has less than $clamp_rewire_margin ns of setup slack"
}

remove_fillers
global_route -start_incremental
set touched {}
dict for {slice items} $groups {
  set moved_pins {}
  set target {}
  foreach item $items {
    lassign $item iterm chain port slack
    set new {}
    foreach entry [lrange $chain 0 $clamp_rewire_depth] {
      lassign $entry net inversions
      if {$inversions == 0} {
        set new $net
      }
    }
    if {$new eq {} || ($target ne {} && $new ne $target)} {
      error "clamp rewire: no common net of the register's polarity within depth $clamp_rewire_depth for slice $slice"
    }
    set target $new
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    lappend touched [$old getName] [$new getName]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend moved_pins $pin
    puts [format "clamp rewire: %s for %s (%.3f ns) from %s (depth %d) to %s" $pin $port $slack [$old getName] \
      [expr {[llength $chain] - 1}] [$new getName]]
  }
  set buffer [insert_buffer -buffer_cell $clamp_rewire_buffer -load_pins [get_pins $moved_pins] \
    -buffer_name clamp_rewire -net_name clamp_rewire]
  puts "clamp rewire: [get_full_name $buffer] ($clamp_rewire_buffer) drives slice $slice's [llength $moved_pins] enables"
  lappend touched [get_full_name [get_nets -of_objects [lindex [get_pins $moved_pins] 0]]]
}
detailed_placement
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clamp rewire: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/5_clamps_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/5_clamps.spef
read_spef $level_dir/5_clamps.spef
report_timing_figures 5_clamps $level_dir/reports/5_clamps.rpt

write_db $level_dir/5_clamps.odb
write_def $level_dir/5_clamps.def
