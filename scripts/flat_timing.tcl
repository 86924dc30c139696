# Flat timing of the top with its four slices, one corner and one mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir [expr {[info exists ::env(FLAT_TIMING_DIR)] ? $::env(FLAT_TIMING_DIR) : "build/flat_timing"}]
set signoff_dir build/signoff
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "radiometer_backend"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
}
if {[info exists ::env(FLAT_TIMING_MACROS)]} {
  set macros $::env(FLAT_TIMING_MACROS)
}

# Corner names of the cells, the SRAMs and the extraction
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corners $corner]} {
  puts "flat_timing: unknown corner $corner"
  exit 1
}
lassign [dict get $corners $corner] cell_corner sram_corner rc_corner

# Each input must be there, or the run fails
proc need {path} {
  if {![file readable $path]} {
    puts "flat_timing: FAIL, $path is missing"
    exit 1
  }
  return $path
}

set slice_run [expr {[info exists ::env(SLICE_RUN)] ? $::env(SLICE_RUN) : "radiometer_slice"}]
set slice_netlist [expr {[info exists ::env(SLICE_NETLIST)] ? $::env(SLICE_NETLIST) : "$signoff_dir/$slice_run/layout/final.v"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$signoff_dir/$top_run/layout/final.v"}]
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : "$signoff_dir/$slice_run/parasitics/$rc_corner.spef"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$signoff_dir/$top_run/parasitics/$rc_corner.spef"}]
set sdc_stem [expr {[info exists ::env(FLAT_TIMING_SDC_STEM)] ? $::env(FLAT_TIMING_SDC_STEM) : "flow/sdc/radiometer_backend"}]
set sdc_file [need [expr {[info exists ::env(FLAT_TIMING_SDC)] ? $::env(FLAT_TIMING_SDC) : "${sdc_stem}_$mode.sdc"}]]
need $slice_netlist
need $top_netlist
need $slice_spef
need $top_spef

# Libraries
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro $macros {
  read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}

# Netlists, linked with the slices as hierarchical instances. OpenROAD's
# timer also needs the technology and the cells' abstracts.
read_verilog $slice_netlist
read_verilog $top_netlist
if {[info commands ord::get_db] ne ""} {
  set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef [need $platform_lef/sg13g2_tech.lef]
  read_lef [need $platform_lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef]
  }
  link_design -hier radiometer_backend
} else {
  link_design -no_black_boxes radiometer_backend
}

# Parasitics
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# A net without parasitics would be timed as an ideal wire. Drivers left
# without any are listed by name, and count unless nothing else is on the net
# (such as a write port's unused read data) or the pin has no net at all
# (such as a spare cell's open output).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  puts "flat_timing: FAIL, the annotation report was not understood"
  exit 1
}
set bare {}
set partly {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} { set section bare; continue }
  if {[regexp {^Found \d+ partially} $name]} { set section partly; continue }
  if {$name eq "" || $section eq ""} continue
  if {$section eq "partly"} {
    lappend partly $name
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$pin ne "" && $net eq ""} {
    continue
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  puts "flat_timing: FAIL, [llength $bare] driven nets have no parasitics, such as [lrange $bare 0 4],\
        and $partial have them in part, such as [lrange $partly 0 4]"
  exit 1
}

# Constraints of the mode, with the propagated tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Worst slack overall and on paths that cross a slice's boundary
set boundary [get_pins -of_objects [get_cells $slices]]
if {[llength $boundary] == 0} {
  puts "flat_timing: FAIL, no pins of $slices were found"
  exit 1
}
set report [file join $out_dir ${corner}_$mode.rpt]
file mkdir $out_dir
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 3 >> $report
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -path_delay max -through $boundary -group_path_count 1 -format full_clock -digits 3 >> $report
report_checks -path_delay min -through $boundary -group_path_count 1 -format full_clock -digits 3 >> $report

set summary {}
set failed 0
foreach {label delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat_timing: FAIL, no $label path crosses a slice boundary"
    exit 1
  }
  set crossing [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  if {$worst eq "" || $crossing eq ""} {
    puts "flat_timing: FAIL, no $label slack was found"
    exit 1
  }
  if {$worst < 0 || $crossing < 0} { set failed 1 }
  lappend summary [format "%s %.3f ns (across a slice boundary %.3f ns)" $label $worst $crossing]
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "flat_timing $corner $mode: $verdict, [join $summary {, }]"
exit $failed
