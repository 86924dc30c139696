# Top level floorplan: die, slices, macros, notch, rows, pins, regions and grid

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

# Slice views
if {![file exists $slice_lef]} {
  error "slice abstract $slice_lef is missing; build the slice first"
}
read_lef $slice_lef
source flow/radiometer_backend/timing.tcl

read_verilog $level_dir/synth.v
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Die size from the slice
# Four slices in a row with their gaps and margins give the width, the aspect
# ratio the height. The channel under the notch must also hold the dump buses
# of slices 2 and 3, which can make the die wider than the row.
set slice_cell [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_cell getWidth] / double($dbu)}]
set slice_height [expr {[$slice_cell getHeight] / double($dbu)}]
set slice_pitch [snap [expr {$slice_width + $slice_gap}] $slice_step_x]
set margin_east [expr {$slice_pitch - $slice_width}]
set row_width [expr {$margin_west + 4 * $slice_pitch}]
set channel_width [expr {$aspect_ratio * ($margin_south + $slice_height + $min_channel_height) / (1.0 - $notch_height_share)}]
set die_width [snap [expr {max($row_width, $channel_width)}] 0.48]
set die_height [expr {round($die_width / $aspect_ratio / 0.01) * 0.01}]
set slice_top [expr {$margin_south + $slice_height}]
set notch_x [expr {floor($die_width * (1.0 - $notch_width_share) / 0.48) * 0.48}]
set notch_y [expr {floor($die_height * (1.0 - $notch_height_share) / 0.01) * 0.01}]
puts [format "Die %.2f x %.2f um, slice %.2f x %.2f um at a pitch of %.2f um" \
  $die_width $die_height $slice_width $slice_height $slice_pitch]
puts [format "Notch from x %.2f and y %.2f, channel under it %.2f um high" \
  $notch_x $notch_y [expr {$notch_y - $slice_top}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# Slices
# Same orientation, west to east, samples entering from the south edge
foreach name $slices {
  set index [lsearch $slices $name]
  place_macro -macro_name $name -orientation R0 -exact \
    -location [list [expr {$margin_west + $index * $slice_pitch}] $margin_south]
}

# Readout buffers
# At the west end of the leg, next to the stream pins, stacked with their pins
# facing each other across one channel where the stream and dump logic sits.
set readout [lsort [lmap cell [get_cells -filter "ref_name == $readout_master"] {get_full_name $cell}]]
set table [lsort [lmap cell [get_cells -filter "ref_name == $table_master"] {get_full_name $cell}]]
if {[llength $readout] != 2 || [llength $table] != 2} {
  error "expected two readout buffers and two master tables, found [llength $readout] and [llength $table]"
}
set readout_master_cell [[ord::get_db] findMaster $readout_master]
set readout_height [expr {[$readout_master_cell getHeight] / double($dbu)}]
set readout_width [expr {[$readout_master_cell getWidth] / double($dbu)}]
set readout_x [snap [expr {2 * $macro_halo}] $slice_step_x]
set readout_top_y [expr {floor(($die_height - $macro_halo - $readout_height) / 3.78) * 3.78}]
set readout_low_y [expr {floor(($readout_top_y - $readout_channel - $readout_height) / 3.78) * 3.78}]
place_macro -macro_name [lindex $readout 0] -orientation R0 -exact -location [list $readout_x $readout_top_y]
place_macro -macro_name [lindex $readout 1] -orientation MX -exact -location [list $readout_x $readout_low_y]

# Master tables
# At the east end of the leg, pins south toward the adaptation engine and the
# coefficient bus to the slices.
set table_master_cell [[ord::get_db] findMaster $table_master]
set table_height [expr {[$table_master_cell getHeight] / double($dbu)}]
set table_width [expr {[$table_master_cell getWidth] / double($dbu)}]
set table_y [expr {floor(($die_height - $macro_halo - $table_height) / 3.78) * 3.78}]
set table_east_x [expr {floor(($notch_x - $macro_halo - $table_width) / $slice_step_x) * $slice_step_x}]
set table_west_x [expr {floor(($table_east_x - $table_gap - $table_width) / $slice_step_x) * $slice_step_x}]
place_macro -macro_name [lindex $table 0] -orientation R0 -exact -location [list $table_west_x $table_y]
place_macro -macro_name [lindex $table 1] -orientation R0 -exact -location [list $table_east_x $table_y]

# Notch
# No cell, wire or grid in the housekeeping block's corner: a placement
# blockage and an obstruction on every routing and cut layer.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
      [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
  }
}

# Rows
# Cut around every macro, then shortened or removed where they reach into the notch.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x_dbu - [$box xMin]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}

# Sample pins
# Each sample pin stands right under the slice pin that it feeds, on the same
# layer, so that the wire runs straight north through its port buffer.
set sample_spans {}
foreach name $slices {
  set index [lsearch $slices $name]
  set inst [$block findInst $name]
  set span_x0 1e9
  set span_x1 -1e9
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match sample_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port "sample${index}_[string range $pin 7 end]"
    place_pin -pin_name $port -layer [$layer getName] -location [list $x 1.0] -pin_size [list $width 2.0]
    set span_x0 [expr {min($span_x0, $x)}]
    set span_x1 [expr {max($span_x1, $x)}]
  }
  lappend sample_spans [list $span_x0 $span_x1]
}

# Rows under the slices
# South of the slices rows stand only under the sample pins, for the port
# buffers. The supply taps come up from the south edge beside them.
# The top rows stay free, since the TopMetal1 straps stop short of the slice.
set slice_bottom_dbu [expr {round($margin_south * $dbu)}]
set sample_rows_top [expr {round(($margin_south - 3 * $row_halo) * $dbu)}]
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $slice_bottom_dbu} {
    if {[$box yMax] <= $sample_rows_top} {
      lappend south_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient]]
    }
    odb::dbRow_destroy $row
  }
}
foreach span $sample_spans {
  lassign $span span_x0 span_x1
  foreach row $south_rows {
    lassign $row name site x y orient
    set site_width [$site getWidth]
    set x0 [expr {$x + (round(($span_x0 - $sample_row_margin) * $dbu) - $x) / $site_width * $site_width}]
    set sites [expr {round(($span_x1 - $span_x0 + 2 * $sample_row_margin) * $dbu) / $site_width}]
    odb::dbRow_create $block "${name}_samples[lsearch $sample_spans $span]" $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
}

# Clock pin
# smp_clk enters in the middle of the gap between slices 1 and 2.
set clock_x [expr {$margin_west + $slice_pitch + $slice_width + ($slice_pitch - $slice_width) / 2.0}]
set clock_x [expr {round($clock_x / 0.42) * 0.42}]
place_pin -pin_name smp_clk -layer $vertical_pin_layer -location [list $clock_x 1.0] -pin_size {0.4 2.0}

# North pins
# Phase switches and the regulator handshake on the west leg's north edge,
# between the readout buffers and the master tables.
set north_ports {}
foreach group $north_pins {
  lappend north_ports {*}[lsort -dictionary [lmap port [get_ports $group*] {get_name $port}]]
}
set north_span [expr {([llength $north_ports] - 1) * $pin_pitch_north}]
set north_center [expr {($readout_x + $readout_width + $table_west_x) / 2.0}]
set x [expr {round(($north_center - $north_span / 2.0) / 0.42) * 0.42}]
foreach port $north_ports {
  place_pin -pin_name $port -layer $vertical_pin_layer -location [list $x [expr {$die_height - 1.0}]] -pin_size {0.4 2.0}
  set x [expr {$x + $pin_pitch_north}]
}

# West pins
# From the readout channel southward: stream, register port, resets, then scan.
set y [expr {round(($readout_top_y - $readout_channel / 2.0) / 0.48) * 0.48}]
foreach group $west_pin_groups {
  foreach port [lsort -dictionary [lmap port [get_ports $group*] {get_name $port}]] {
    place_pin -pin_name $port -layer $horizontal_pin_layer -location [list 1.0 $y] -pin_size {2.0 0.4}
    set y [expr {$y - $pin_pitch_west}]
  }
}
if {$y < $slice_top + $clamp_strip_height} {
  error "west pins run down to y = $y, below the leg"
}

# Scan flops
# Swapped before the regions are filled, since a swap makes each flop anew.
# The clamp register and the power request register stay out of the chains.
scan::swap -enable $scan_enable -exclude $scan_exclude

# Clamp strips
# Each slice's clamps, and the dump register that they feed, stay in a strip
# along the slice's north edge. Both are found from the slice's output pins.
# The strips, like the other regions here, are fences, so that cells added
# later keep out of them; sign-off's placement check counts those otherwise.
proc sink_instances {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set clamp_centroid_x 0.0
set clamp_enable_nets {}
foreach name $slices {
  set index [lsearch $slices $name]
  set inst [$block findInst $name]
  set members {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # A buffer between a slice output and its clamp would be a top cell on an
    # unclamped input, so repair must leave these short nets alone
    [$iterm getNet] setDoNotTouch 1

    foreach clamp [sink_instances [$iterm getNet]] {
      if {![string match sg13g2_and2_* [[$clamp getMaster] getName]]} {
        error "[$iterm getName] feeds [$clamp getName], which is no clamp"
      }
      lappend members $clamp
      foreach clamp_iterm [$clamp getITerms] {
        if {[$clamp_iterm isInputSignal] && [[$clamp_iterm getNet] getName] ne [[$iterm getNet] getName]} {
          lappend clamp_enable_nets [$clamp_iterm getNet]
        }
        if {[$clamp_iterm isOutputSignal]} {
          foreach register [sink_instances [$clamp_iterm getNet]] {
            if {[[$register getMaster] isSequential]} {
              lappend members $register
            }
          }
        }
      }
    }
  }
  set x0 [expr {round(($margin_west + $index * $slice_pitch) * $dbu)}]
  set x1 [expr {$x0 + round($slice_width * $dbu)}]
  set y0 [expr {round(($slice_top + $row_halo) * $dbu)}]
  set y1 [expr {$y0 + round($clamp_strip_height * $dbu)}]
  set region [odb::dbRegion_create $block clamp_strip$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region clamp_strip$index]
  foreach member [lsort -unique $members] {
    $group addInst $member
  }
  puts "Clamp strip $index: [llength [lsort -unique $members]] cells"
  set clamp_centroid_x [expr {$clamp_centroid_x + ($x0 + $x1) / 2.0 / $dbu / [llength $slices]}]
}

# Clamp register
# The register behind every clamp enable goes to the centroid of the strips,
# so that the enable reaches the far ends of the L alike.
set clamp_registers {}
foreach net [lsort -unique $clamp_enable_nets] {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    error "clamp enable [$net getName] has no register behind it"
  }
  lappend clamp_registers [$driver getInst]
}
set clamp_registers [lsort -unique $clamp_registers]
set x [expr {$clamp_centroid_x - [lindex $clamp_register_box 0] / 2.0}]
set y [expr {$slice_top + $row_halo + $clamp_strip_height}]
set region [odb::dbRegion_create $block clamp_register]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
  [expr {round(($x + [lindex $clamp_register_box 0]) * $dbu)}] \
  [expr {round(($y + [lindex $clamp_register_box 1]) * $dbu)}]
set group [odb::dbGroup_create $region clamp_register]
foreach register $clamp_registers {
  $group addInst $register
}
puts "Clamp register: [join [lmap register $clamp_registers {$register getName}]]"

# Sequencers under the north pins
set sequencer_cells {}
foreach pattern $sequencer_patterns {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst getMaster] ni [list $slice_cell]
        && [lsearch -exact $clamp_registers $inst] < 0} {
      lappend sequencer_cells $inst
    }
  }
}
if {![llength $sequencer_cells]} {
  error "no sequencer cell matches $sequencer_patterns"
}
set x0 [expr {$north_center - $north_span / 2.0 - $sequencer_reach}]
set x1 [expr {$north_center + $north_span / 2.0 + $sequencer_reach}]
set y1 [expr {$die_height - $core_margin_y}]
set y0 [expr {$y1 - $sequencer_reach}]
set region [odb::dbRegion_create $block sequencers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region sequencers]
foreach inst $sequencer_cells {
  $group addInst $inst
}
puts "Sequencers: [llength $sequencer_cells] cells under the north pins"

source flow/radiometer_backend/grid.tcl
report_floorplan $level_dir/reports/2_floorplan.rpt

write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
