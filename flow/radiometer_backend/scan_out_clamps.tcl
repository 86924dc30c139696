# Scan-out clamps whose enable arrives late, and their move behind a buffer
#
# A scan-out port takes a slice's chain through a clamp, so the clamp
# enable's arrival counts against the port's output budget. Timing repair
# buffers the enable from the clamp register as long chains. A clamp whose
# port path has less setup slack than a margin moves, one slice at a time, to
# a buffer of its own on the chain's net at a given depth below the register,
# with the register's polarity.

namespace eval scan_out_clamps {}

proc scan_out_clamps::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from the root register's output to a net, each with its inversions,
# through buffers and inverters only, or nothing
proc scan_out_clamps::enable_chain {net root_pattern} {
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
proc scan_out_clamps::port_clamps {block clamp_pattern} {
  set clamps {}
  foreach bterm [$block getBTerms] {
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
      if {[string match $clamp_pattern [$inst getName]]} {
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

# Enable pins of the clamps short of the margin, by slice, or by the group
# that a slice is given
proc scan_out_clamps::select {block root_pattern clamp_pattern margin {slice_groups {}}} {
  set groups {}
  foreach item [port_clamps $block $clamp_pattern] {
    lassign $item clamp port
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports $port]] 0]
    if {$path eq ""} {
      error "scan-out clamps: no timed path to $port"
    }
    set slack [get_property $path slack]
    puts [format "scan-out clamps: %s behind %s, %.3f ns" $port [$clamp getName] $slack]
    if {$slack >= $margin} {
      continue
    }
    foreach iterm [$clamp getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set chain [enable_chain [$iterm getNet] $root_pattern]
      if {![llength $chain]} {
        continue
      }
      if {![regexp {g_isolation\\?\[([0-9]+)\\?\]} [$clamp getName] -> slice]} {
        error "scan-out clamps: no slice index in [$clamp getName]"
      }
      if {[dict exists $slice_groups $slice]} {
        set slice [dict get $slice_groups $slice]
      }
      dict lappend groups $slice [list $iterm $chain $port $slack]
    }
  }
  if {![dict size $groups]} {
    error "scan-out clamps: none has less than $margin ns of setup slack"
  }
  return $groups
}

# Moves each group behind a buffer of its own and returns the changed nets.
# A clamp no deeper than the given depth stays where it is.
proc scan_out_clamps::move {groups depth buffer_cell} {
  set touched {}
  dict for {slice items} $groups {
    set moved_pins {}
    set clamps {}
    set target {}
    foreach item $items {
      lassign $item iterm chain port slack
      if {[llength $chain] <= $depth + 1} {
        continue
      }
      set new {}
      foreach entry [lrange $chain 0 $depth] {
        lassign $entry net inversions
        if {$inversions == 0} {
          set new $net
        }
      }
      if {$new eq {} || ($target ne {} && $new ne $target)} {
        error "scan-out clamps: no common net of the register's polarity within depth $depth for slice $slice"
      }
      set target $new
      set old [$iterm getNet]
      set clamp [$iterm getInst]
      lappend clamps $clamp

      # An ECO keeps its old cells untouched, so each clamp is freed while
      # its enable moves, and again while the buffer goes in
      set kept [$clamp isDoNotTouch]
      $clamp setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new
      $clamp setDoNotTouch $kept
      lappend touched [$old getName] [$new getName]
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend moved_pins $pin
      puts [format "scan-out clamps: %s for %s (%.3f ns) from %s (depth %d) to %s" $pin $port $slack \
        [$old getName] [expr {[llength $chain] - 1}] [$new getName]]
    }
    if {![llength $moved_pins]} {
      continue
    }
    set kept [lmap clamp $clamps {$clamp isDoNotTouch}]
    foreach clamp $clamps {
      $clamp setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $moved_pins] \
      -buffer_name clamp_rewire -net_name clamp_rewire]
    foreach clamp $clamps state $kept {
      $clamp setDoNotTouch $state
    }
    puts "scan-out clamps: [get_full_name $buffer] ($buffer_cell) drives the [llength $moved_pins] enables of slice $slice"
    lappend touched [get_full_name [get_nets -of_objects [lindex [get_pins $moved_pins] 0]]]
  }
  return [lsort -unique $touched]
}
