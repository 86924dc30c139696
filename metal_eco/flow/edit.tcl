# Metal-only ECO, first stage: rewiring of spare cells on the routed spared top
#
# Two changes, each made only with spare cells and cells already placed:
# the clamp register's reset takes test_mode ? power_good : its old reset,
# and the ID register's bits 0 and 1 read the revision's value. No cell is
# added, removed, moved or resized; the changed nets are listed for routing.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl

read_db $::env(METAL_ECO_START_DB)
set block [ord::get_db_block]
set changed_nets {}
set used_spares {}

# Spares whose output pin the router can't reach on this layout once every
# other wire is held, so that they are never taken
set shut_in_spares {spare_06_mux2_1_0 spare_04_mux2_1_0 spare_05_mux2_1_0}

# Nets and drivers
proc eco_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal_eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Names are matched without the escapes that some carry before brackets
proc eco_find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] cells match $pattern, one expected"
  }
  return [lindex $found 0]
}

# A net's source through buffers and inverters, as {net inversions}
proc eco_root {net} {
  set inversions 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  return [list $net [expr {$inversions % 2}]]
}

# Nets that carry a port's signal through its buffers, nearest to a point first
proc eco_port_nets {port x y} {
  set bterm [$::block findBTerm $port]
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  set ranked {}
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  return [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
}

# Spares
# A spare is free while every input sits on its cluster's tie nets and its
# output is open. The nearest free one of a kind is taken.
proc eco_spare {kind x y} {
  set best {}
  set best_distance {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" $name] || $name in $::used_spares || $name in $::shut_in_spares} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set free 0
        }
      } elseif {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "metal_eco: no free spare $kind"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  return $best
}

proc eco_mark {net} {
  set name [$net getName]
  if {$name ni $::changed_nets} {
    lappend ::changed_nets $name
  }
}

# Connects a pin to a net, leaving its old net; both count as changed
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    eco_mark $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco_mark $net
}

# A new net on a spare's output
proc eco_output {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  eco_mark $net
  return $net
}

# Change 1: the clamp register's reset
# In test mode a low power_good clears the register at once. With test_mode
# low the multiplexer passes the old reset net, which then equals rst_n.
set clamp [eco_find_inst u_power_sequencer.clamp_open*]
lassign [$clamp getLocation] clamp_x clamp_y
set old_reset [[$clamp findITerm RESET_B] getNet]
set test_mode_net [lindex [eco_port_nets test_mode $clamp_x $clamp_y] 0]
set power_good_net [lindex [eco_port_nets power_good $clamp_x $clamp_y] 0]

set reset_mux [eco_spare mux2_1 $clamp_x $clamp_y]
eco_connect $reset_mux A0 $old_reset
eco_connect $reset_mux A1 $power_good_net
eco_connect $reset_mux S $test_mode_net
set clamp_reset [eco_output $reset_mux X eco_clamp_reset_n]
eco_connect $clamp RESET_B $clamp_reset
puts "metal_eco: clamp reset through [$reset_mux getName]: A0 [$old_reset getName], A1 [$power_good_net getName], S [$test_mode_net getName]"

# Change 2: ID bits 0 and 1
# Each acknowledge register takes its own Q while not updating, and on an
# update the read data, if the access is a read. Synthesis builds a bit in
# one of two forms. An AO21 gives (hold & Q) | T, with T = NOR3(write,
# !update, !data) on B1. An O21AI gives !((!Q | update) & B1), with B1 =
# NAND3(update, !write, data) = !T. At address 0 on a read the term of bit 0
# must fall and that of bit 1 must become bit 0's, so a multiplexer on each
# B1, selected by the address decode, gives T = 0 for bit 0 and bit 0's old
# term for bit 1. The old ID reads 1 in bit 0, so at address 0 bit 0's old
# term is exactly update & !write, and the write register, whose output
# already drives eight pins, gains no load.
set access_write [eco_find_inst {u_register_port.access_write$*}]
set write_net [[$access_write findITerm Q] getNet]
foreach bit {0 1} {
  set flop [eco_find_inst "u_register_port.acknowledge_data\\\[$bit\\\]\$*"]
  set data [[$flop findITerm D] getNet]
  set gate [[eco_driver $data] getInst]
  set own [[$flop findITerm Q] getNet]
  switch -glob [[$gate getMaster] getName] {
    sg13g2_a21o_* {
      set form($bit) positive
      set term_kind sg13g2_nor3_*
      set write_inversions 0
    }
    sg13g2_o21ai_* {
      set form($bit) negative
      set term_kind sg13g2_nand3_*
      set write_inversions 1
    }
    default {
      error "metal_eco: acknowledge bit $bit is driven by [[$gate getMaster] getName], not an AO21 or an O21AI"
    }
  }
  set term($bit) [[$gate findITerm B1] getNet]
  set term_gate [[eco_driver $term($bit)] getInst]
  if {![string match $term_kind [[$term_gate getMaster] getName]]} {
    error "metal_eco: acknowledge bit $bit's B1 term is driven by [[$term_gate getMaster] getName], not $term_kind"
  }

  # The update's polarity in the term follows from the gate's other inputs:
  # AO21's hold is !update, and O21AI's input beside !Q is update.
  set update_root {}
  foreach pin {A1 A2} {
    lassign [eco_root [[$gate findITerm $pin] getNet]] root inversions
    if {$root ne $own} {
      set update_root $root
      set update_inversions $inversions
    }
  }
  if {$update_root eq {}} {
    error "metal_eco: acknowledge bit $bit's gate does not take the update"
  }
  set found_write {}
  set found_update {}
  foreach pin {A B C} {
    set net [[$term_gate findITerm $pin] getNet]
    lassign [eco_root $net] root inversions
    if {$root eq $write_net && $inversions == $write_inversions} {
      set found_write $net
    } elseif {$root eq $update_root && $inversions == $update_inversions} {
      set found_update $net
    }
  }
  if {$found_write eq {} || $found_update eq {}} {
    error "metal_eco: acknowledge bit $bit's term does not take the write and the update"
  }
  set ao21_of($bit) $gate
}
lassign [$ao21_of(0) getLocation] id_x id_y

# Address decode: all eight address bits low
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [[[eco_find_inst "u_register_port.access_address\\\[$bit\\\]\$*"] findITerm Q] getNet]
}
foreach {first second} {0 1 2 3 4 5 6 7} {
  set gate [eco_spare nor2_1 $id_x $id_y]
  eco_connect $gate A $address($first)
  eco_connect $gate B $address($second)
  set pair_low($first) [eco_output $gate Y eco_address_${first}_${second}_low]
}
foreach {first second name} {0 2 eco_address_low_half_high 4 6 eco_address_high_half_high} {
  set gate [eco_spare nand2_1 $id_x $id_y]
  eco_connect $gate A $pair_low($first)
  eco_connect $gate B $pair_low($second)
  set half($first) [eco_output $gate Y $name]
}
set gate [eco_spare nor2_1 $id_x $id_y]
eco_connect $gate A $half(0)
eco_connect $gate B $half(4)
set address_zero [eco_output $gate Y eco_address_zero]

# The multiplexers. Bit 0 takes its cluster's tie-low at address 0, or its
# tie-high where the term is inverted. Bit 1 takes bit 0's term in its own
# polarity, through a spare inverter where the two forms differ.
set mux [eco_spare mux2_1 $id_x $id_y]
eco_connect $mux A0 $term(0)
eco_connect $mux S $address_zero
set tied_low [[$mux findITerm A1] getNet]
if {![regexp {^(spare_[0-9]+)_low$} [$tied_low getName] -> cluster]} {
  error "metal_eco: [$mux getName]/A1 is on [$tied_low getName], not a tie-low net"
}
if {$form(0) eq "positive"} {
  eco_mark $tied_low
} else {
  set tied_high [$block findNet ${cluster}_high]
  if {$tied_high eq "NULL"} {
    error "metal_eco: no tie-high net ${cluster}_high"
  }
  eco_connect $mux A1 $tied_high
}
eco_connect $ao21_of(0) B1 [eco_output $mux X eco_id_bit_0]

set bit_0_term $term(0)
if {$form(0) ne $form(1)} {
  set inverter [eco_spare inv_1 $id_x $id_y]
  eco_connect $inverter A $term(0)
  set bit_0_term [eco_output $inverter Y eco_id_bit_0_term]
}
set mux [eco_spare mux2_1 $id_x $id_y]
eco_connect $mux A0 $term(1)
eco_connect $mux A1 $bit_0_term
eco_connect $mux S $address_zero
eco_connect $ao21_of(1) B1 [eco_output $mux X eco_id_bit_1]

# Spares in use keep their cells; the nets of the change are listed for the router
foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
set list_file [open $::env(METAL_ECO_NETS) w]
foreach name [lsort $changed_nets] {
  puts $list_file $name
}
close $list_file
set list_file [open $::env(METAL_ECO_SPARES) w]
puts $list_file "instance\tcell\tx_um\ty_um"
foreach name [lsort $used_spares] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $list_file [format "%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
close $list_file
puts "metal_eco: [llength $used_spares] spare cells, [llength $changed_nets] changed nets"

write_db $level_dir/eco_1_edit.odb
write_def $level_dir/eco_1_edit.def
