# Record of the ECO's steps against the 1.0 database it starts from

namespace eval eco_record {
  variable start {}
  variable file ""
}

proc eco_record::cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Writes the start's cells and opens the record
proc eco_record::start {cells_file} {
  variable start
  variable file
  set start [cells]
  set channel [open $cells_file w]
  dict for {name value} $start {
    puts $channel [join [list $name {*}$value] \t]
  }
  close $channel
  set file [file rootname $cells_file].steps.tsv
  set channel [open $file w]
  puts $channel "# step\tcells_added\tcells_removed\tfillers_removed\tcells_moved\tcells_resized\tsetup_wns_ns\thold_wns_ns"
  close $channel
}

# Reads the start's cells back in a later stage
proc eco_record::resume {cells_file} {
  variable start
  variable file
  set start {}
  set channel [open $cells_file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set start [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  set file [file rootname $cells_file].steps.tsv
}

# Counts what a step has changed since the start, fillers apart
proc eco_record::step {name} {
  variable start
  variable file
  global fill_pattern
  set now [cells]
  set added 0
  set removed 0
  set fillers 0
  set moved 0
  set resized 0
  dict for {cell value} $start {
    set filler [string match $fill_pattern [lindex $value 0]]
    if {![dict exists $now $cell]} {
      if {$filler} { incr fillers } else { incr removed }
      continue
    }
    set later [dict get $now $cell]
    if {[lrange $later 1 end] ne [lrange $value 1 end]} { incr moved }
    if {[lindex $later 0] ne [lindex $value 0]} { incr resized }
  }
  dict for {cell value} $now {
    if {![dict exists $start $cell] && ![string match $fill_pattern [lindex $value 0]]} { incr added }
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set channel [open $file a]
  puts $channel [format "%s\t%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f" $name $added $removed $fillers $moved $resized $setup $hold]
  close $channel
  puts [format "eco %s: %d cells added, %d removed, %d fillers removed, %d moved, %d resized, setup %.3f ns, hold %.3f ns" \
    $name $added $removed $fillers $moved $resized $setup $hold]
}
