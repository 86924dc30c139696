# Slice floorplan

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/common/abstract.tcl

read_verilog $level_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
source_stage_hooks floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Macros by master and instance name
set macro_area 0.0
set macro_height 0.0
set widest 0.0
foreach {strip master pattern orient} $macro_strips {
  set found [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern for the $strip strip"
  }
  set macro($strip) [lindex $found 0]
  set size($strip) [list [expr {[[$macro($strip) getMaster] getWidth] / double($dbu)}] \
    [expr {[[$macro($strip) getMaster] getHeight] / double($dbu)}]]
  set macro_area [expr {$macro_area + [lindex $size($strip) 0] * [lindex $size($strip) 1]}]
  set macro_height [expr {$macro_height + [lindex $size($strip) 1]}]
  set widest [expr {max($widest, [lindex $size($strip) 0])}]
}

# Core size: the channel beside the widest macro, and the height that gives the target utilization
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

set cell_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[dict exists $scan::scan_masters $name]} { set master [$db findMaster [dict get $scan::scan_masters $name]] }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set planned_area [expr {$cell_area * (1 + $cell_growth)}]

set core_width [snap_up [expr {$channel_width + $widest}] $site_width]
set core_height [snap_up [expr {($planned_area + $macro_area) / $utilization / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, macros %.0f um2, cells with scan %.0f um2, planned %.0f um2" \
  $core_width $core_height $macro_area $cell_area $planned_area]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid (0.48 um in x, 0.42 um in y), which the platform's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro strips flush with the east edge of the core, the channel to their west.
# Heights of the three bands share what the macros leave.
set core_east [expr {$core_margin_x + $core_width}]
set free_height [expr {$core_height - $macro_height - 2 * $macro_gap}]
lassign [lmap share $band_shares {expr {$share * $free_height}}] south_band accumulation_band north_band

set y [expr {$core_margin_y + [snap_down $south_band $row_height]}]
foreach {strip master pattern orient} $macro_strips {
  lassign $size($strip) width height
  set x [expr {$core_margin_x + [snap_down [expr {$core_east - $core_margin_x - $width}] $site_width]}]
  place_macro -macro_name [$macro($strip) getName] -location [list $x $y] -orientation $orient -exact
  $macro($strip) setPlacementStatus FIRM
  puts [format "floorplan: %-11s %s at (%.2f, %.2f) %s" $strip [$macro($strip) getName] $x $y $orient]

  set top [expr {$y + $height}]
  set strip_box($strip) [list $x $y [expr {$x + $width}] $top]
  switch $strip {
    coefficient - total { set y [expr {$core_margin_y + [snap_up [expr {$top + $macro_gap - $core_margin_y}] $row_height]}] }
    difference { set y [expr {$core_margin_y + [snap_up [expr {$top + $accumulation_band - $core_margin_y}] $row_height]}] }
  }
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The sliver east of the macros is closed to the layers that the macros block, because wires squeezed
# through it overflow
foreach {lower upper} {coefficient difference total cross} {
  set south [expr {[lindex $strip_box($lower) 1] - $macro_halo_y}]
  set north [expr {[lindex $strip_box($upper) 3] + $macro_halo_y}]
  set east [expr {min([lindex $strip_box($lower) 2], [lindex $strip_box($upper) 2])}]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    create_obstruction -region [list $east $south $die_width $north] -layer $layer
  }
}

# Pins: samples along the south edge under the macros, the rest on the north edge.
# Inputs lie west of the clock and outputs east of it, the coefficient bus first, above the channel.
proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name || [string first "$name\[" $bit] == 0} { lappend found $bit }
    }
    if {![llength $found]} { error "floorplan: no port $name" }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

proc place_row {bits layer y from to} {
  set pitch [expr {($to - $from) / [llength $bits]}]
  set x [expr {$from + $pitch / 2}]
  foreach bit $bits {
    place_pin -pin_name $bit -layer $layer -location [list [snap_down $x 0.48] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set middle [snap_down [expr {$die_width / 2}] 0.48]
set channel_east [expr {$core_margin_x + $channel_width}]
place_row [port_bits $block $south_pins] $pin_layer 0 $channel_east $core_east
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $die_height] -force_to_die_boundary
place_row [port_bits $block $north_inputs] $pin_layer $die_height $core_margin_x [expr {$middle - 10}]
place_row [port_bits $block $north_outputs] $pin_layer $die_height [expr {$middle + 10}] $core_east

# Scan flops go in before the grid, so that the rails see their final masters
scan::swap -enable $scan_enable -exclude $scan_exclude

# Power grid
source flow/radiometer_slice/grid.tcl

report_floorplan $level_dir/reports/2_floorplan.rpt
write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
write_partition_abstract $level_dir/$design.lef TopMetal1
