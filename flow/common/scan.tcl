# Scan flops and chains, edited on the database

namespace eval scan {
  variable scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc scan::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "scan: port $name has no net" }
  return $net
}

# Port that clocks a pin, followed back through buffers, inverters and clock gates
proc scan::clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Replace every plain flop by its scan twin, keeping name, place and nets
proc scan::swap {args} {
  variable scan_masters
  array set option {-exclude {} -enable scan_en}
  array set option $args
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $option(-enable)]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master]} continue
    set name [$inst getName]
    if {[matches $name $option(-exclude)]} continue

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $scan_masters $master]]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Stitch the scan flops of one clock into chains along a serpentine over the core.
# A chain never ends on a first synchronizer stage, whose output would then reach a port unsynchronized.
proc scan::stitch {args} {
  array set option {
    -chains 1 -clock "" -exclude {} -first_stages {}
    -scan_in scan_in -scan_out scan_out -first_bit 0 -buffer sg13g2_buf_2
  }
  array set option $args
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains $option(-chains)

  # Chain members
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[matches [$inst getName] $option(-exclude)]} continue
    if {$option(-clock) ne "" && [clock_root [$inst findITerm CLK]] ne $option(-clock)} continue
    lappend flops $inst
  }
  set count [llength $flops]
  if {$count < $chains} { error "scan: $count flops for $chains chains" }

  # Serpentine order from the north edge, in stripes about as high as the flops are apart
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set stripe [expr {max(1, int(sqrt($area / $count)))}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set band [expr {([$core yMax] - [$box yCenter]) / $stripe}]
    set along [expr {$band % 2 ? -[$box xCenter] : [$box xCenter]}]
    lappend keyed [list $band $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered [lmap item $keyed {lindex $item 2}]

  # Cut into chains of nearly equal length
  set buffer_master [$db findMaster $option(-buffer)]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $ordered $first $last]

    if {[matches [[lindex $members end] getName] $option(-first_stages)]} {
      set index [llength $members]
      while {[incr index -1] >= 0 && [matches [[lindex $members $index] getName] $option(-first_stages)]} {}
      if {$index < 0} { error "scan: chain $chain holds only first synchronizer stages" }
      set keep [lindex $members $index]
      set members [linsert [lreplace $members $index $index] end $keep]
    }

    set bit [expr {$option(-first_bit) + $chain}]
    set previous [port_net $block "$option(-scan_in)\[$bit\]"]
    foreach inst $members {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $output connect $previous
      }
    }

    # The port was tied low in the netlist: give it its own net, driven by a buffer from the last flop
    set port [$block findBTerm "$option(-scan_out)\[$bit\]"]
    if {$port eq "NULL"} { error "scan: no port $option(-scan_out)\[$bit\]" }
    set old_net [$port getNet]
    set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
    $port connect $port_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old_net
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${bit}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set last_inst [lindex $members end]
    $buffer setLocation {*}[$last_inst getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $bit has [llength $members] flops, ends on [[lindex $members end] getName]"
  }
  return $count
}
