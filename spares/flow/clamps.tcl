# Clamps under their slice pins
#
# Each clamp moves along its strip to the x of the slice output that it
# takes, and legalization then settles the strip.

set block [ord::get_db_block]
set moved 0
set longest 0
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set clamp [$load getInst]
      lassign [$clamp getLocation] x y
      set new_x [expr {$pin_x - [[$clamp getMaster] getWidth] / 2}]
      set longest [expr {max($longest, abs($new_x - $x))}]
      $clamp setLocation $new_x $y
      incr moved
    }
  }
}
puts [format "clamps: %d moved under their slice pins, the farthest by %.1f um" $moved \
  [expr {$longest / double([$block getDbUnitsPerMicron])}]]
