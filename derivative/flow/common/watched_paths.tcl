# Setup slack of the slice's macro reads at one stage, the cross RAM first
#
# STAGE is 3_place, 4_cts, 5_global_route or 6_final. The global route is
# made afresh on the clock tree's database, so it shows the routes before
# the routing stage's own repair.

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl

set stage $::env(STAGE)
set database [dict get {3_place 3_place 4_cts 4_cts 5_global_route 4_cts 6_final 6_final} $stage]
read_db $level_dir/$database.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set macros {}
foreach {strip master pattern orient} $macro_strips {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend macros $strip [$inst getName]
    }
  }
}

# Before the tree the macros' early clock is an ideal latency, as placement has it
if {$stage eq "3_place"} {
  foreach {strip name} $macros {
    set_clock_latency [expr {-$macro_clock_lead}] [get_pins $name/*CLK]
  }
}

switch $stage {
  3_place - 4_cts {
    estimate_parasitics -placement
  }
  5_global_route {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef $level_dir/6_final.spef
  }
}

# Each macro's read port to its read register, then the worst path of all
file mkdir $level_dir/reports
set out [open $level_dir/reports/watched_paths.rpt a]
foreach {strip name} $macros {
  set path [lindex [find_timing_paths -path_delay max -from [get_pins $name/A_CLK] -through [get_pins $name/A_DOUT*]] 0]
  if {$path eq ""} {
    error "watched paths: no read path from $name"
  }
  set line [format "%s %s read: slack %.3f ns, %s to %s" $stage $strip [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $out $line
}
set line [format "%s worst: slack %.3f ns, TNS %.2f ns" $stage [worst_slack -max] [total_negative_slack -max]]
puts $line
puts $out $line
close $out

# The cross RAM's read in full
set cross [dict get $macros cross]
report_checks -path_delay max -from [get_pins $cross/A_CLK] -through [get_pins $cross/A_DOUT*] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $level_dir/reports/${stage}_cross_read.rpt
