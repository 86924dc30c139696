# Chip-level trial: the top and a housekeeping stand-in placed in its notch

set top_lef $::env(TOP_LEF)
set standin_lef $::env(STANDIN_LEF)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {message} {
  puts "notch_placement: FAIL, $message"
  exit 1
}

foreach path [list $top_lef $standin_lef] {
  if {![file readable $path]} { fail "$path is missing" }
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $top_lef
read_lef $standin_lef

set db [ord::get_db]
set top_master [$db findMaster radiometer_backend]
set standin_master [$db findMaster housekeeping_adc]
if {$top_master eq "NULL" || $standin_master eq "NULL"} { fail "a macro is missing from the LEFs" }
set dbu [[$db getTech] getDbUnitsPerMicron]

# Chip block
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip chip_trial]
set width [$top_master getWidth]
set height [$top_master getHeight]
$block setDieArea [odb::Rect 0 0 $width $height]

set top [odb::dbInst_create $block $top_master u_backend]
$top setOrient R0
$top setLocation 0 0
$top setPlacementStatus FIRM

# The stand-in goes flush into the top's northeast corner, unless a location is given in um.
set standin [odb::dbInst_create $block $standin_master u_housekeeping]
$standin setOrient R0
if {[info exists ::env(STANDIN_ORIGIN)]} {
  lassign $::env(STANDIN_ORIGIN) x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
} else {
  set x [expr {$width - [$standin_master getWidth]}]
  set y [expr {$height - [$standin_master getHeight]}]
}
$standin setLocation $x $y
$standin setPlacementStatus FIRM
set standin_box [$standin getBBox]
set sx0 [$standin_box xMin]
set sy0 [$standin_box yMin]
set sx1 [$standin_box xMax]
set sy1 [$standin_box yMax]

proc overlaps {box} {
  upvar sx0 sx0 sy0 sy0 sx1 sx1 sy1 sy1
  expr {min($sx1, [$box xMax]) > max($sx0, [$box xMin]) && min($sy1, [$box yMax]) > max($sy0, [$box yMin])}
}

proc um {value} {
  upvar dbu dbu
  format %.2f [expr {double($value) / $dbu}]
}

# The top sits at the origin unrotated, so its master's shapes are in chip coordinates.
set outline 0
set faults {}
foreach box [$top_master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "OVERLAP"} { incr outline }
  if {[overlaps $box]} {
    lappend faults "$layer ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  }
}
foreach mterm [$top_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[overlaps $box]} { lappend faults "pin [$mterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
if {$outline == 0} { fail "the top's LEF gives no outline on the OVERLAP layer" }
if {$sx0 < 0 || $sy0 < 0 || $sx1 > $width || $sy1 > $height} {
  fail "the stand-in at ([um $sx0] [um $sy0]) reaches outside the top's bounding box"
}

odb::write_def $block $out_dir/chip_trial.def
if {[llength $faults] > 0} {
  puts "notch_placement: the stand-in at ([um $sx0] [um $sy0]) ([um $sx1] [um $sy1]) overlaps [llength $faults] shapes of the top, such as:"
  foreach fault [lrange $faults 0 9] { puts "  $fault" }
  fail "the stand-in does not fit the notch"
}
puts "notch_placement: PASS, housekeeping_adc [um [expr {$sx1 - $sx0}]] x [um [expr {$sy1 - $sy0}]] um at\
      ([um $sx0] [um $sy0]) lies inside the top's bounding box and overlaps none of its\
      [llength [$top_master getObstructions]] obstructions, outline shapes and pins"
