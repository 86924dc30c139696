# Clock leaves of the ECO's new flops
#
# Each new flop takes the nearest smp_clk leaf of the 1.0 tree that still has
# room under the Liberty fanout limit. Flops with no such leaf within reach
# share new leaf buffers, each a copy of the nearest leaf buffer on a parent
# net that has room.

namespace eval eco_clock {}

proc eco_clock::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_clock::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc eco_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc eco_clock::distance {one two} {
  return [expr {hypot([lindex $one 0] - [lindex $two 0], [lindex $one 1] - [lindex $two 1])}]
}

proc eco_clock::attach {flops leaf_pattern max_loads reach_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $units}]

  # The new flops come off whatever net the netlist update gave them
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    if {[$clock getNet] ne "NULL"} { $clock disconnect }
  }

  # Leaves of the tree, with their drivers' places and free room
  set leaves {}
  foreach net [$block getNets] {
    if {![string match $leaf_pattern [$net getName]]} continue
    set driver [driver $net]
    if {$driver eq "NULL"} continue
    dict set leaves [$net getName] [list $net [centre $driver] [expr {$max_loads - [loads $net]}]]
  }

  # Nearest leaf with room
  set waiting {}
  set joined 0
  foreach flop $flops {
    set place [centre $flop]
    set best ""
    dict for {name leaf} $leaves {
      lassign $leaf net driver_place room
      if {$room <= 0} continue
      set span [distance $place $driver_place]
      if {$span > $reach} continue
      if {$best eq "" || $span < $best_span} {
        set best $name
        set best_span $span
      }
    }
    if {$best eq ""} {
      lappend waiting $flop
      continue
    }
    lassign [dict get $leaves $best] net driver_place room
    [$flop findITerm CLK] connect $net
    dict set leaves $best [list $net $driver_place [expr {$room - 1}]]
    incr joined
  }
  puts [format "eco: %d new flops join 1.0 clock leaves, %d wait for new leaves" $joined [llength $waiting]]

  # New leaves for the rest, in groups of the nearest flops
  set added 0
  while {[llength $waiting]} {
    set first [lindex $waiting 0]
    set origin [centre $first]
    set ranked [lsort -real -index 1 [lmap flop $waiting {list $flop [distance $origin [centre $flop]]}]]
    set group [lmap item [lrange $ranked 0 [expr {$max_loads - 1}]] {lindex $item 0}]
    set waiting [lmap item [lrange $ranked $max_loads end] {lindex $item 0}]

    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set group_place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # Nearest leaf buffer whose input net has room for one more
    set model ""
    dict for {name leaf} $leaves {
      lassign $leaf net driver_place room
      set buffer [driver $net]
      set parent [[$buffer findITerm A] getNet]
      if {$parent eq "NULL" || [loads $parent] >= $max_loads} continue
      set span [distance $group_place $driver_place]
      if {$model eq "" || $span < $model_span} {
        set model $buffer
        set model_span $span
      }
    }
    if {$model eq ""} { error "eco: no clock leaf buffer with room on its input net" }

    set buffer [odb::dbInst_create $block [$model getMaster] "clkbuf_eco_${added}_smp_clk"]
    set net [odb::dbNet_create $block "clknet_eco_${added}_smp_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$group_place
    $buffer setPlacementStatus PLACED
    foreach flop $group {
      [$flop findITerm CLK] connect $net
    }
    puts [format "eco: new leaf %s beside %s for %d flops" [$buffer getName] [$model getName] [llength $group]]
    incr added
  }
  return $added
}
