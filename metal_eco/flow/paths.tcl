# Slack of the paths through the ECO's nets, on the final layout
#
# For each changed net: the worst setup and hold slack of the paths through
# it, at the slow and fast corners in the functional mode, and the clamp
# register's reset in capture mode, where the new clear is timed.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/6_final.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
read_spef $level_dir/6_final.spef

set list_file [open $::env(METAL_ECO_NETS)]
set changed [split [string trim [read $list_file]] "\n"]
close $list_file

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return "no path"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set report [open $level_dir/reports/eco_paths.tsv w]
puts $report "net\tsetup_slow_ns\thold_fast_ns"
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match spare_* $name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] == 0} {
    continue
  }
  set setup [worst -through $pins -path_delay max -scenes {slow}]
  set hold [worst -through $pins -path_delay min -scenes {fast}]
  puts $report "$name\t$setup\t$hold"
}

# The clamp clear in test mode, from the power_good pin
set clear [get_pins u_power_sequencer.clamp_open*/RESET_B]
puts $report "power_good to the clamp register's reset, capture\t[worst -from [get_ports power_good] -to $clear -path_delay max -scenes {capture_slow}]\t[worst -from [get_ports power_good] -to $clear -path_delay min -scenes {capture_fast}]"
close $report
puts [exec cat $level_dir/reports/eco_paths.tsv]
