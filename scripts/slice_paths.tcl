# Worst setup slack of the slice's watched paths at one stage: the correction
# multipliers, the slice_reset input and the 512x32 macro's read path

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl

set stage $::env(STAGE)
read_db $level_dir/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$stage eq "3_place"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_clock_latency [expr {-$macro_clock_lead}] [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ *CLK"]
    }
  }
}
if {[file exists $level_dir/$stage.spef]} {
  read_spef $level_dir/$stage.spef
} elseif {$stage in {5_route 6_final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set groups {
  multipliers {-to u_correction.*}
  slice_reset {-from slice_reset}
  cross_read {-from u_cross.g_512.u_ram.u_macro}
  overall {}
}
set out [open $::env(PATHS_OUT) a]
foreach {name selection} $groups {
  set args {}
  foreach {option pattern} $selection {
    set objects [concat [get_pins -quiet $pattern/*] [get_pins -quiet $pattern] [get_ports -quiet $pattern] [get_cells -quiet $pattern]]
    if {$option eq "-to"} {
      set objects [get_pins -quiet $pattern -filter "direction == input"]
      if {[llength $objects] == 0} { set objects [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] }
    }
    lappend args $option $objects
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  if {$path eq ""} {
    puts $out "$stage\t$name\tno path"
    continue
  }
  puts $out [format "%s\t%s\t%.3f\t%s\t%s" $stage $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
