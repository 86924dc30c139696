# Setup slack of the top's macro reads at one stage, the master tables first
#
# STAGE is 3_place, 4_cts, 5_global_route or 6_final. The global route is
# made afresh on the clock tree's database, so it shows the routes before
# the routing stage's own repair.

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/radiometer_backend/timing.tcl

set stage $::env(STAGE)
set database [dict get {3_place 3_place 4_cts 4_cts 5_global_route 4_cts 6_final 6_final} $stage]
read_db $level_dir/$database.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_modes
source $platform_dir/setRC.tcl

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

set macros {}
foreach {kind master} [list table $table_master readout $readout_master] {
  foreach cell [lsort [lmap cell [get_cells -filter "ref_name == $master"] {get_full_name $cell}]] {
    lappend macros $kind $cell
  }
}

proc read_path {name} {
  lindex [find_timing_paths -path_delay max -scenes slow -from [get_pins $name/A_CLK] -through [get_pins $name/A_DOUT*]] 0
}

# Each macro's read to its read register, then the worst path of all. Before
# the tree the clocks are ideal, so the macros' planned lead is shown beside
# the slack that placement sees.
file mkdir $level_dir/reports
set out [open $level_dir/reports/top_watched_paths.rpt a]
foreach {kind name} $macros {
  set path [read_path $name]
  if {$path eq ""} {
    error "watched paths: no read path from $name"
  }
  set line [format "%s %s read %s: slack %.3f ns, to %s" $stage $kind $name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
  if {$stage eq "3_place"} {
    set_clock_latency [expr {-$macro_clock_lead}] [get_pins $name/A_CLK]
    append line [format ", %.3f ns with the %.1f ns lead" [get_property [read_path $name] slack] $macro_clock_lead]
    unset_clock_latency [get_pins $name/A_CLK]
  }
  puts $line
  puts $out $line
}
set line [format "%s worst: slack %.3f ns, TNS %.2f ns" $stage [worst_slack -max] [total_negative_slack -max]]
puts $line
puts $out $line
close $out

# The worst master table read in full
set worst ""
foreach {kind name} $macros {
  if {$kind eq "table"} {
    set path [read_path $name]
    if {$worst eq "" || [get_property $path slack] < [get_property [read_path $worst] slack]} {
      set worst $name
    }
  }
}
report_checks -path_delay max -scenes slow -from [get_pins $worst/A_CLK] -through [get_pins $worst/A_DOUT*] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $level_dir/reports/${stage}_table_read.rpt
