# Spare cell clusters, inserted after global placement
#
# Each cluster is two abutting rows of cells, fixed in place so that the
# clock tree, repair and legalization work around them. The clusters stand
# on a regular grid over the rows where the level's logic was placed, and a
# few more stand beside the groups named in spare_dense_groups. Every spare
# input is tied through the cluster's own tie cells, the flip-flops' resets
# inactive, and the flip-flops are clocked from spare_clock_net's tree.

set block [ord::get_db_block]
set tech_db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {round($value * $::dbu)}]
}

# Cluster size
set spare_row_height 0
foreach row_masters $spare_cluster_rows {
  set width 0
  foreach master_name $row_masters {
    set master [$tech_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    incr width [$master getWidth]
    set spare_row_height [$master getHeight]
  }
  lappend spare_row_widths $width
}
set spare_width [tcl::mathfunc::max {*}$spare_row_widths]
set spare_height [expr {$spare_row_height * [llength $spare_cluster_rows]}]

# Rows and obstacles
# A cluster must lie on consecutive rows and clear macros, blocks, fixed
# cells and placement blockages.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$row getOrigin]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_row_at {y x_min x_max} {
  foreach row $::rows {
    lassign $row row_y row_x_min row_x_max orient
    if {$row_y == $y && $row_x_min <= $x_min && $row_x_max >= $x_max} {
      return $row
    }
  }
  return {}
}

proc spare_overlaps {x_min y_min x_max y_max clearance} {
  foreach box [concat $::obstacles $::spare_boxes] {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x_min < $box_x_max + $clearance && $x_max > $box_x_min - $clearance
        && $y_min < $box_y_max + $clearance && $y_max > $box_y_min - $clearance} {
      return 1
    }
  }
  return 0
}

# The legal cluster place nearest to a point, or {} where none lies within
# the search radius: rows are tried outward from the point, and sites along each.
proc spare_place_near {x y radius} {
  set best {}
  set best_distance {}
  foreach row $::rows {
    lassign $row row_y row_x_min row_x_max orient site_width
    if {abs($row_y - $y) > $radius} {
      continue
    }
    set x_low [expr {max($row_x_min, $x - $radius)}]
    set x_high [expr {min($row_x_max - $::spare_width, $x + $radius)}]
    set x_low [expr {$row_x_min + (($x_low - $row_x_min + $site_width - 1) / $site_width) * $site_width}]
    set step [expr {$site_width * 4}]
    for {set candidate_x $x_low} {$candidate_x <= $x_high} {incr candidate_x $step} {
      set distance [expr {abs($candidate_x + $::spare_width / 2 - $x) + abs($row_y + $::spare_height / 2 - $y)}]
      if {$best_distance ne {} && $distance >= $best_distance} {
        continue
      }
      if {![spare_fits $candidate_x $row_y]} {
        continue
      }
      set best [list $candidate_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

# True where a point lies on a row
proc spare_on_row {x y} {
  foreach row $::rows {
    lassign $row row_y row_x_min row_x_max
    if {$y >= $row_y && $y < $row_y + $::spare_row_height && $x >= $row_x_min && $x < $row_x_max} {
      return 1
    }
  }
  return 0
}

proc spare_fits {x y} {
  set row_y $y
  foreach row_masters $::spare_cluster_rows {
    if {[spare_row_at $row_y $x [expr {$x + $::spare_width}]] eq {}} {
      return 0
    }
    incr row_y $::spare_row_height
  }
  return [expr {![spare_overlaps $x $y [expr {$x + $::spare_width}] [expr {$y + $::spare_height}] $::spare_clearance]}]
}

# Where the logic stands: the box of the movable standard cells after global placement
set logic_box {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {$logic_box eq {}} {
    set logic_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $logic_box x_min y_min x_max y_max
    set logic_box [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
                        [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  }
}
lassign $logic_box logic_x_min logic_y_min logic_x_max logic_y_max
puts [format "spares: logic placed in (%.1f %.1f) (%.1f %.1f) um" \
  [expr {$logic_x_min / double($dbu)}] [expr {$logic_y_min / double($dbu)}] \
  [expr {$logic_x_max / double($dbu)}] [expr {$logic_y_max / double($dbu)}]]

# Cluster places
set spare_boxes {}
set spare_places {}
set spare_clearance [spare_um $spare_spacing]
set pitch_x [spare_um [lindex $spare_pitch 0]]
set pitch_y [spare_um [lindex $spare_pitch 1]]
set search_radius [expr {min($pitch_x, $pitch_y) / 2}]

# Dense groups first, around the centre of each group's cells
foreach {pattern count} $spare_dense_groups {
  set sum_x 0
  set sum_y 0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr members
    }
  }
  if {$members == 0} {
    error "spares: no cell matches $pattern"
  }
  set centre_x [expr {$sum_x / $members}]
  set centre_y [expr {$sum_y / $members}]
  for {set index 0} {$index < $count} {incr index} {
    set place [spare_place_near $centre_x $centre_y [spare_um $spare_dense_radius]]
    if {$place eq {}} {
      error "spares: no room for cluster [expr {$index + 1}] of $count beside $pattern"
    }
    lappend spare_places [list {*}$place $pattern]
    lassign $place x y
    lappend spare_boxes [list $x $y [expr {$x + $spare_width}] [expr {$y + $spare_height}]]
  }
}

# Then the grid over the logic's box, each point taking the nearest free place
for {set y [expr {$logic_y_min + $pitch_y / 2}]} {$y < $logic_y_max} {incr y $pitch_y} {
  for {set x [expr {$logic_x_min + $pitch_x / 2}]} {$x < $logic_x_max} {incr x $pitch_x} {
    if {![spare_on_row $x $y]} {
      continue
    }
    set place [spare_place_near $x $y $search_radius]
    if {$place eq {}} {
      continue
    }
    lappend spare_places [list {*}$place grid]
    lassign $place place_x place_y
    lappend spare_boxes [list $place_x $place_y [expr {$place_x + $spare_width}] [expr {$place_y + $spare_height}]]
  }
}

if {[llength $spare_places] < $spare_min_clusters} {
  error "spares: [llength $spare_places] clusters placed, $spare_min_clusters needed"
}

# Cells, ties and clock
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "spares: no clock net $spare_clock_net"
}
set cluster 0
set spare_area 0
foreach place $spare_places {
  lassign $place x y where
  set prefix [format "spare_%02d" $cluster]
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set row_y $y
  set counts [dict create]
  set untouched {}
  foreach row_masters $spare_cluster_rows {
    set orient [lindex [spare_row_at $row_y $x [expr {$x + $spare_width}]] 3]
    set cell_x $x
    foreach master_name $row_masters {
      set master [$tech_db findMaster $master_name]
      set kind [regsub {^sg13g2_} $master_name {}]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq $spare_clock_pin} {
          $iterm connect $clock_net
        } elseif {"$kind/$pin" in $spare_high_pins} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {$master_name eq $spare_tie_high} {
        [$inst findITerm $spare_tie_high_pin] connect $high
      }
      if {$master_name eq $spare_tie_low} {
        [$inst findITerm $spare_tie_low_pin] connect $low
      }
      if {[$master findMTerm $spare_clock_pin] eq "NULL"} {
        lappend untouched $inst
      }
    }
    incr row_y $spare_row_height
  }
  foreach item [concat $untouched [list $low $high]] {
    $item setDoNotTouch 1
  }
  incr cluster
}

# The spare list
set list_file [open $level_dir/spare_cells.tsv w]
puts $list_file "instance\tcell\tx_um\ty_um\torient\tcluster_place"
set cluster 0
foreach place $spare_places {
  set prefix [format "spare_%02d" $cluster]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      puts $list_file [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] [$inst getOrient] [lindex $place 2]]
    }
  }
  incr cluster
}
close $list_file
puts [format "spares: %d clusters, %.1f um2 of cells, clocked from %s" [llength $spare_places] \
  [expr {$spare_area / double($dbu) / $dbu}] $spare_clock_net]
