# Picture of PICTURE_DEF in PICTURE_PNG with the kit of PICTURE_SETTINGS, for openroad offscreen

source $::env(PICTURE_SETTINGS)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
if {[info exists slice_lef]} {
  read_lef $slice_lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells
set options {}
foreach layer {TopMetal1 TopMetal2} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach group {Power Ground} {
  lappend options -display_option [list "Nets/$group" false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.0}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set block [ord::get_db_block]
  set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / $::env(PICTURE_WIDTH)}]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
