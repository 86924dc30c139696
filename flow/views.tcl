# Hand-off views of a finished level at one corner
set level $env(LEVEL)
set corner $env(CORNER)
set views $env(VIEWS)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries of the corner
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach partition $env(BLACKBOX) {
  read_liberty build/$partition/views/${partition}_$corner.lib
}

read_db $env(FLOW_LEVEL_DIR)/6_final.odb

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $views/$level.sdc

# Parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/${level}_$corner.spef

# The timer reads wires only from a SPEF, so the view would be wire-free without this
read_spef $views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Pin order of the signal ports, edge by edge, written once
if {$corner eq "slow_1p08V_125C"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
                     [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
      set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      set along [expr {$edge in {south north} ? $x : $y}]
      lappend pins [list $edge $along [$term getName]]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set file [open $views/${level}_pins.csv w]
  puts $file "edge,position_um,port"
  foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge along name
    puts $file [format "%s,%.3f,%s" $edge [expr {double($along) / $units}] $name]
  }
  close $file
}
