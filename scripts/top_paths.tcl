# Worst setup slack of the top's watched paths at one stage: the clamp
# register's D pin and its fan-out into the dump collector and the coefficient
# reload, smp_rst_n through the test-mode bypass to
# slice 3's isolation registers in capture, and the scan outputs

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/radiometer_backend/timing.tcl

set stage $::env(STAGE)
read_db $level_dir/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_modes
source $platform_dir/setRC.tcl
if {[file exists $level_dir/$stage.spef]} {
  read_spef $level_dir/$stage.spef
} elseif {$stage in {5_route 6_final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set clamp [get_cells u_power_sequencer.clamp_open*]
set groups [list \
  clamp_d slow [list -to [get_pins u_power_sequencer.clamp_open*/D]] \
  clamp_fanout slow [list -from $clamp -to [get_cells {u_dump_collector.* u_coefficient_table.*}]] \
  capture_reset capture_slow [list -from [get_ports smp_rst_n] -to [get_cells {g_isolation[3].u_isolation.*}]] \
  scan_out capture_slow [list -to [get_ports scan_out*]] \
  func slow {} \
  capture capture_slow {}]
set out [open $::env(PATHS_OUT) a]
foreach {name scene selection} $groups {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -scenes $scene {*}$selection] 0]
  if {$path eq ""} {
    puts $out "$stage\t$name\tno path"
    continue
  }
  puts $out [format "%s\t%s\t%.3f\t%s\t%s" $stage $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
