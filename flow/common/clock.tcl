# Macro clocks ahead of the register tree

namespace eval macro_clock {}

proc macro_clock::pins {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} { lappend found $iterm }
  }
  return $found
}

proc macro_clock::detach {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [pins $inst] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    lappend detached $inst
  }
  return $detached
}

proc macro_clock::arrival {pin} {
  get_property $pin arrival_max_rise
}

proc macro_clock::register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]]
    if {$master ne "NULL" && [$master isBlock]} continue
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  expr {$total / $count}
}

# Outputs of the buffers that the clock reaches from its port through buffers alone, with their place.
# Gated and inverted branches are left out, because a macro must see the free running clock.
proc macro_clock::taps {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend nets $next
      set box [$inst getBBox]
      lappend found [list $next [get_pins [$inst getName]/X] [$box xCenter] [$box yCenter]]
    }
  }
  return $found
}

# The macros left the clock net before the tree was built. Each now hangs on a buffer of its own,
# fed from the tree net whose arrival puts it the lead ahead of the registers' mean.
proc macro_clock::attach {macros port lead buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set dbu [$block getDbUnitsPerMicron]

  estimate_parasitics -placement
  set target [expr {[register_mean] - $lead}]
  set taps [taps $port]
  puts [format "macro clock: registers at %.3f ns, macros aimed at %.3f ns" [expr {$target + $lead}] $target]

  foreach inst $macros {
    set clock_pins [pins $inst]
    set x 0
    set y 0
    foreach iterm $clock_pins {
      set box [$iterm getBBox]
      incr x [$box xCenter]
      incr y [$box yCenter]
    }
    set x [expr {$x / [llength $clock_pins]}]
    set y [expr {$y / [llength $clock_pins]}]

    set name [$inst getName]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_[llength [$block getInsts]]"]
    set net [odb::dbNet_create $block "macro_clock_[$buffer getName]"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins { $iterm connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # The buffer and wire add a delay that the first pick guesses and later picks measure
    set added 0.2
    for {set round 0} {$round < 3} {incr round} {
      set best ""
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap tap_net tap_pin tap_x tap_y
        # A tap already at the library's fanout limit of 8 takes no more loads
        set loads 0
        foreach iterm [$tap_net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} { incr loads }
        }
        if {$loads >= 8} continue
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set cost [expr {abs([arrival $tap_pin] + $added - $target) + $distance * 1e-4}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $tap_net
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $best
      estimate_parasitics -placement
      set reached [arrival [get_pins $name/[[[lindex $clock_pins 0] getMTerm] getName]]]
      set added [expr {$reached - [arrival [get_pins [$buffer getName]/A]]}]
      if {abs($reached - $target) < 0.1} break
    }
    puts [format "macro clock: %s fed from %s, arrives at %.3f ns" $name [$best getName] $reached]
  }
}

proc macro_clock::report_lead {stage} {
  set mean [register_mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [lindex [pins $inst] 0]
    set reached [arrival [get_pins [$inst getName]/[[$pin getMTerm] getName]]]
    puts [format "%s: %s clocked %.3f ns ahead of the registers' mean" $stage [$inst getName] [expr {$mean - $reached}]]
  }
}

# Partition clock pins later, to the top's register mean less the partition's
# own register latency. A partition's timing view gives its latest register as
# the clock pin's insertion delay, and the tree balances that against the top's
# registers, so a partition with a long tail of late registers is clocked early.

namespace eval slice_clock {}

proc slice_clock::delay {instances pin_name lead buffer_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  estimate_parasitics -placement
  set target [expr {[macro_clock::register_mean] - $lead}]
  puts [format "slice clock: registers at %.3f ns, slice pins aimed at %.3f ns" [expr {$target + $lead}] $target]

  foreach name $instances {
    set iterm [[$block findInst $name] findITerm $pin_name]
    set box [$iterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set pin [get_pins $name/$pin_name]
    set reached [macro_clock::arrival $pin]
    set start $reached

    # One buffer a round, of the size that comes nearest; a round that comes no nearer is taken back
    set added 0
    while {1} {
      begin_trial
      set buffer [insert_buffer -buffer_cell [lindex $buffer_cells 0] -load_pins $pin -location $location \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
      set inst [$block findInst [get_full_name $buffer]]
      set best_cell ""
      set best_gap [expr {abs($target - $reached)}]
      set best_arrival $reached
      foreach cell $buffer_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set arrival [macro_clock::arrival $pin]
        if {abs($target - $arrival) < $best_gap} {
          set best_gap [expr {abs($target - $arrival)}]
          set best_cell $cell
          set best_arrival $arrival
        }
      }
      if {$best_cell eq ""} {
        end_trial -undo
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $best_cell]
      end_trial -keep
      set_dont_touch [get_cells [$inst getName]]
      set reached $best_arrival
      incr added
    }
    estimate_parasitics -placement
    puts [format "slice clock: %s pin from %.3f to %.3f ns with %d buffers" $name $start [macro_clock::arrival $pin] $added]
  }
}
