# Top power grid and its taps, sourced by the floorplan

# Supplies
# The slices alone are on VDD_SW; the top's cells and macros are on VDD.
foreach net [list $power_net $switched_net $ground_net] {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net eq $ground_net ? "GROUND" : "POWER"}]
  }
}
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
add_global_connection -net $switched_net -inst_pattern {u_slice[0-9]} -pin_pattern "^$switched_net\$" -power
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net
define_pdn_grid -name top -voltage_domains CORE

# Taps
# Each rail enters on TopMetal2 at three taps on the west edge and three on
# the south edge. West taps are the ends of straps. VDD's south taps lie on
# its strap along the south edge, where that crosses the TopMetal1 straps up
# the gaps. VDD_SW's and VSS's south taps stand side by side under the
# centres of slices 1 to 3, where those slices draw their current, and the
# west taps serve slice 0 and the top.
set tm1_layer [$tech findLayer TopMetal1]
set tm2_layer [$tech findLayer TopMetal2]
set tm2_via [$tech findVia TopVia2EWNS]
set via_pitch 1.96
set via_enclosure 1.0

proc add_tap {net x0 y0 x1 y1} {
  global block dbu tm2_layer
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tm2_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
}

proc add_box {wire x0 y0 x1 y1} {
  global dbu tm2_layer
  odb::dbSBox_create $wire $tm2_layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

# Single-cut vias in an array, where TopMetal2 covers TopMetal1 of its own net
proc add_landing {wire landing} {
  global dbu tm2_via via_pitch via_enclosure
  lassign $landing x0 y0 x1 y1
  set columns [expr {int(($x1 - $x0 - 2 * $via_enclosure) / $via_pitch) + 1}]
  set rows [expr {int(($y1 - $y0 - 2 * $via_enclosure) / $via_pitch) + 1}]
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $via_pitch) / 2.0}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $via_pitch) / 2.0}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $wire $tm2_via \
        [expr {round(($start_x + $column * $via_pitch) * $dbu / 5) * 5}] \
        [expr {round(($start_y + $row * $via_pitch) * $dbu / 5) * 5}] STRIPE
    }
  }
}

proc pin_shapes {inst pin layer} {
  global dbu
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $layer} {
        continue
      }
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      [$inst getTransform] apply $box
      lappend shapes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return [lsort -real -index 0 $shapes]
}

# South buses of slices 1 to 3
# A tap's current would otherwise enter a slice through the one strap that its
# stub meets, and reach the rest over the slice's narrow TopMetal1 straps. So
# each stub opens into a bus as tall as the strip between the south straps and
# the slice band, landed on every slice strap of its net beneath it. VDD_SW's
# bus runs west from the slice's centre and VSS's east, and the VDD_SW stub
# also climbs into the lowest VDD_SW strap.
set slice_band_y [expr {$margin_south + $tap_stub_overlap + $tm2_width / 2.0 + $tm2_spacing}]
set bus_y0 [expr {2 * $south_strap_width + 2 * $tm2_spacing}]
set bus_y1 [expr {$margin_south + $tap_stub_overlap}]

# A bus may be drawn as several straps, TopMetal2's spacing apart, so that
# none is wider than the width above which the layer needs slits.
set bus_straps {}
set strap_height [expr {($bus_y1 - $bus_y0 - ($south_bus_straps - 1) * $tm2_spacing) / $south_bus_straps}]
for {set strap 0} {$strap < $south_bus_straps} {incr strap} {
  set strap_y0 [expr {$bus_y0 + $strap * ($strap_height + $tm2_spacing)}]
  lappend bus_straps $strap_y0 [expr {$strap_y0 + $strap_height}]
}
set slice_landings {}
set switched_joins {}
foreach name [lrange $slices 1 end] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set slice_x0 [expr {[$box xMin] / double($dbu)}]
  set slice_x1 [expr {[$box xMax] / double($dbu)}]
  set centre [expr {($slice_x0 + $slice_x1) / 2.0}]

  foreach net_name [list $switched_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net_name eq $switched_net} {
      set stub_x0 [expr {$centre - $tm2_spacing / 2.0 - $tap_stub_width}]
      set stub_x1 [expr {$centre - $tm2_spacing / 2.0}]
      set span [list $slice_x0 $stub_x1]
    } else {
      set stub_x0 [expr {$centre + $tm2_spacing / 2.0}]
      set stub_x1 [expr {$stub_x0 + $tap_stub_width}]
      set span [list $stub_x0 $slice_x1]
    }
    set wire [odb::dbSWire_create $net ROUTED]
    add_box $wire $stub_x0 0.0 $stub_x1 $bus_y1
    foreach {strap_y0 strap_y1} $bus_straps {
      add_box $wire [lindex $span 0] $strap_y0 [lindex $span 1] $strap_y1
    }
    set tap_x [expr {($stub_x0 + $stub_x1) / 2.0}]
    add_tap $net [expr {$tap_x - $tap_length / 2.0}] 0.0 [expr {$tap_x + $tap_length / 2.0}] $tap_length
    puts [format "grid: %s south tap at (%.2f, %.2f)" $net_name $tap_x [expr {$tap_length / 2.0}]]

    set straps 0
    foreach shape [pin_shapes $inst $net_name $tm1_layer] {
      lassign $shape lx0 ly0 lx1 ly1
      if {$lx0 >= [lindex $span 0] + $via_enclosure && $lx1 <= [lindex $span 1] - $via_enclosure && $ly0 < $bus_y1 - 2 * $via_pitch} {
        # Under the stub the grid generator lands the strap over the stub's
        # whole height, and an array of our own must coincide with its array.
        if {$lx0 >= $stub_x0 && $lx1 <= $stub_x1} {
          set landing_straps [list $bus_y0 $bus_y1]
        } else {
          set landing_straps $bus_straps
        }
        foreach {strap_y0 strap_y1} $landing_straps {
          if {$ly0 < $strap_y1 - 2 * $via_pitch} {
            lappend slice_landings $wire [list $lx0 [expr {max($ly0, $strap_y0)}] $lx1 $strap_y1]
          }
        }
        incr straps
      }
    }
    if {$straps == 0} {
      error "the $net_name bus of $name meets none of the slice's straps"
    }
    if {$net_name eq $switched_net} {
      lappend switched_joins $wire [list $stub_x0 $bus_y1 $stub_x1 [expr {$slice_band_y + $tm2_width / 2.0}]]
    }
  }
}

# Rails and TopMetal1
# TopMetal1 pairs repeat twelve times a slice pitch, so that one pair stands
# in each gap between slices. There VDD runs from its south tap north to the
# top's grid, beside a VSS strap that joins the slices' TopMetal2 straps to
# the top's. Over the slices the straps are cut.
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
set gap_width [expr {$slice_pitch - $slice_width}]
set gap_spacing [expr {$gap_width - 2 * $tm1_width - 2 * $tm1_gap_margin}]
if {$gap_spacing < $tm1_width} {
  error "gap of $gap_width um is too narrow for its straps"
}
set tm1_pitch [expr {$slice_pitch / $tm1_pairs_per_slice}]
set tm1_offset [expr {fmod($margin_west + $slice_width + $tm1_gap_margin + $tm1_width / 2.0 - $core_margin_x, $tm1_pitch)}]
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $gap_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -nets [list $power_net $ground_net] -extend_to_boundary

# VDD_SW up the middle of each gap, between the pair, joins its TopMetal2
# straps at both sides of every slice. It stops at the slices' north edge.
set switched_gap_x [expr {$margin_west + $slice_width + $gap_width / 2.0}]
if {$gap_spacing - $tm1_width < 2 * 1.64} {
  error "gap of $gap_width um leaves no room for VDD_SW between VDD and VSS"
}
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $slice_pitch \
  -offset [expr {$switched_gap_x - $core_margin_x}] -number_of_straps [expr {[llength $slices] - 1}] \
  -nets [list $switched_net] -extend_to_boundary

# TopMetal2 straps
# Across the slices VDD_SW and VSS, from just above the south tap stubs, and
# VDD and VSS over the leg and the channel, each pair spread evenly over its pitch.
set tm2_pair_spacing [expr {$tm2_pitch / 2.0 - $tm2_width}]
set slice_band_straps [expr {int(($slice_top - $slice_band_y) / $tm2_pitch)}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_pair_spacing \
  -offset [expr {$slice_band_y - $core_margin_y}] -number_of_straps $slice_band_straps \
  -nets [list $switched_net $ground_net] -extend_to_boundary
set top_band_y [expr {$slice_top + $tm2_pitch / 4.0}]
set top_band_straps [expr {int(($die_height - $core_margin_y - $top_band_y) / $tm2_pitch) + 1}]
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_pair_spacing \
  -offset [expr {$top_band_y - $core_margin_y}] -number_of_straps $top_band_straps \
  -nets [list $ground_net $power_net] -extend_to_boundary

# TopMetal2 under the slices
# The rows for the sample port buffers south of the slices reach the grid
# only over a VDD and a VSS strap along the south edge, between the stubs.
add_pdn_stripe -grid top -layer TopMetal2 -width $south_strap_width -pitch $margin_south \
  -spacing $tm2_spacing -offset [expr {$south_strap_width / 2.0 - $core_margin_y}] \
  -number_of_straps 1 -nets [list $power_net $ground_net] -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Slices
# The slice's TopMetal1 straps are its supply pins; TopMetal2 joins them.
define_pdn_grid -name slices -macro -instances {u_slice[0-9]} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4; Metal5 straps cross them.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset -nets [list $ground_net $power_net]
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# The slice abstract leaves TopMetal1 open around its supply pins. A TopMetal1
# obstruction over each slice, only while the grid is built, keeps the top's
# TopMetal1 straps in the gaps.
set grid_obstructions {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend grid_obstructions [odb::dbObstruction_create $block $tm1_layer \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Above the slices the middle of each gap is closed the same way, so that the
# VDD_SW straps there end at the slices' north edge.
for {set gap 0} {$gap < [llength $slices] - 1} {incr gap} {
  set x [expr {$switched_gap_x + $gap * $slice_pitch}]
  lappend grid_obstructions [odb::dbObstruction_create $block $tm1_layer \
    [expr {round(($x - $tm1_width / 2.0) * $dbu)}] [expr {round($slice_top * $dbu)}] \
    [expr {round(($x + $tm1_width / 2.0) * $dbu)}] [expr {round($die_height * $dbu)}]]
}
pdngen -dont_add_pins

foreach obstruction $grid_obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach {wire landing} $slice_landings {
  add_landing $wire $landing
}
foreach {wire join} $switched_joins {
  add_box $wire {*}$join
}

# VDD taps where its south strap crosses the gap straps
set power [$block findNet $power_net]
for {set gap 0} {$gap < [llength $slices] - 1} {incr gap} {
  set x0 [expr {$margin_west + $slice_width + $gap * $slice_pitch + $tm1_gap_margin}]
  add_tap $power $x0 0.0 [expr {$x0 + $tm1_width}] $south_strap_width
}

# West taps
# At a sixth, a half and five sixths of the band that each rail feeds. VSS
# spreads its taps over the whole edge: with all three beside the slices, the
# top's cells above them lost more than the slices gained.
set west_bands [list \
  $switched_net $margin_south $slice_top \
  $ground_net 0.0 $die_height \
  $power_net $slice_top $die_height]
foreach {net_name band_y0 band_y1} $west_bands {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2_layer && [$box xMin] == 0} {
        lappend straps [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  foreach share {0.1667 0.5 0.8333} {
    set target [expr {$band_y0 + $share * ($band_y1 - $band_y0)}]
    set best [lindex [lsort -real -index 1 [lmap strap $straps {
      list $strap [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}]
    }]] 0 0]
    add_tap $net 0.0 [lindex $best 0] $tap_length [lindex $best 1]
  }
}

# Every shape of every rail joined, taps included
foreach net_name [list $power_net $switched_net $ground_net] {
  check_power_grid -net $net_name -error_file $level_dir/reports/grid_$net_name.rpt
}
