# Stage reports

proc report_area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  return [format "core %.0f um2, %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cells $cell_area $macro_area $utilization]
}

proc report_floorplan {file} {
  file mkdir [file dirname $file]
  set out [open $file w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out [format "die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  puts $out [report_area_figures]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [format "macro %s %s (%.2f %.2f) (%.2f %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
  close $out
  puts [report_area_figures]
}

proc report_timing_figures {stage file} {
  file mkdir [file dirname $file]
  set summary [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns; %s" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [report_area_figures]]
  puts $summary
  set out [open $file w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
