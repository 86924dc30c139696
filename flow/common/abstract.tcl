# Abstract of a partition for the level above

# Every routing layer in use is blocked whole, except the layers named in open_layers, which are blocked
# nowhere. Those must carry nothing but the supply pins, which the level above joins from the layer above.
proc write_partition_abstract {file open_layers} {
  set whole "$file.whole"
  write_abstract_lef -bloat_occupied_layers $whole

  set in [open $whole]
  set out [open $file w]
  set in_obs 0
  set skip 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer in $open_layers}] }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $out $line }
  }
  close $in
  close $out
  file delete $whole
}
