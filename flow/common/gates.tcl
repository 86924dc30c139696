# Stage gates: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supply pins stop the flow

namespace eval gates {}

# Reads each mode's constraints in turn and returns what they failed to match.
# The first file is the functional mode, which is left in force.
proc gates::constraints {sdc_files} {
  set failures {}
  foreach sdc [lreverse $sdc_files] {
    utl::redirectStringBegin
    read_sdc $sdc
    set log [utl::redirectStringEnd]
    foreach line [split $log "\n"] {
      if {[regexp {STA-0366|STA-0367|STA-0368|not found} $line]} {
        lappend failures "$sdc: $line"
      }
    }
  }
  return $failures
}

# The timer's list also holds endpoints whose only paths come from an unclocked
# input under set_max_delay. Those are bounded, so a pin counts only when no
# path to it has a finite slack.
proc gates::unconstrained {} {
  tee -quiet -variable report "check_setup -verbose -unconstrained_endpoints -no_clock"
  set failures {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
      lappend failures "unconstrained or unclocked, and not found: $name"
      continue
    }
    set bounded 0
    foreach path_end [find_timing_paths -to $pins -path_delay max] {
      if {abs([$path_end slack]) < 1e-3} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend failures "unconstrained or unclocked: $name"
    }
  }
  return $failures
}

proc gates::macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend failures "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend failures "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $failures
}

proc gates::supplies {} {
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
  return $failures
}

# Every gate runs; the stage stops with the full list
proc gates::check {stage sdc_files} {
  set failures [concat [gates::constraints $sdc_files] [gates::unconstrained] [gates::macros] [gates::supplies]]
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 40] {
      puts "GATE $stage: $failure"
    }
    error "$stage: [llength $failures] gate failures"
  }
  puts "GATE $stage: constraints, endpoints, macros and supplies clean"
}
