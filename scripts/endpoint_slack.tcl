# Worst setup and hold slack at the D pins of chosen registers, on a final
# top layout with its extracted parasitics, at the slow and fast corners

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/radiometer_backend/timing.tcl

set database $::env(ENDPOINT_DB)
read_db $database
set ::clock_tree_built 1
read_modes
read_spef [file rootname $database].spef

set out [open $::env(ENDPOINT_OUT) w]
puts $out "# endpoints\tpins\tsetup_slow_ns\thold_fast_ns"
foreach pattern $::env(ENDPOINT_PATTERNS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts $out "$pattern\t0\t-\t-"
    continue
  }
  set setup [get_property [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pins -path_delay min -corner fast] 0] slack]
  puts $out [format "%s\t%d\t%.3f\t%.3f" $pattern [llength $pins] $setup $hold]
}
close $out
