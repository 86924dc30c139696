# Slack at every port of a level, timed flat from its netlist or through its Liberty view, at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set form $::env(FORM)
set views $::env(VIEWS)
set out_dir $::env(OUT_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out_dir

proc need {path} {
  if {![file readable $path]} {
    puts "view_timing: FAIL, $path is missing"
    exit 1
  }
  return $path
}

read_lef [need $platform_lef/sg13g2_tech.lef]
read_lef [need $platform_lef/sg13g2_stdcell.lef]
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]

if {$form eq "flat"} {
  # Netlists and parasitics of the level and of the slices inside it
  foreach macro [concat $::env(MACROS) $::env(PARTITION_MACROS)] {
    read_lef [need $kit/sg13g2_sram/lef/$macro.lef]
    read_liberty [need $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib]
  }
  foreach partition $::env(BLACKBOX) {
    read_verilog [need $::env(PARTITION_VIEWS)/$partition.v]
  }
  read_verilog [need $views/$level.v]
  link_design -hier $level
  read_spef [need $views/${level}_$corner.spef]
  foreach partition $::env(BLACKBOX) {
    foreach slice $slices {
      read_spef -path $slice [need $::env(PARTITION_VIEWS)/${partition}_$corner.spef]
    }
  }
} elseif {$form eq "model"} {
  # The view alone, in a wrapper with the level's own ports
  read_lef [need $views/$level.lef]
  read_liberty [need $views/${level}_$corner.lib]
  set netlist [open [need $views/$level.v]]
  set ports {}
  set declarations {}
  set in_module 0
  while {[gets $netlist line] >= 0} {
    if {[regexp "^module $level\\M" $line]} { set in_module 1; continue }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*[A-Za-z_]\S*\s+\S+\s*\(} $line]} break
  }
  close $netlist
  if {[llength $ports] == 0} {
    puts "view_timing: FAIL, no ports of $level found in $views/$level.v"
    exit 1
  }
  set wrapper [open $out_dir/${level}_wrapper.v w]
  puts $wrapper "module view_wrapper ([join $ports {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  $level u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $out_dir/${level}_wrapper.v
  link_design view_wrapper
} else {
  puts "view_timing: FAIL, unknown form $form"
  exit 1
}

# Constraints
# The view's arcs refer to the clock edge at its own clock pin, so every port
# budget is taken from the ideal edge at the port here, in both forms, in
# place of the mean register arrival that the flow's constraints use.
set source [open [need $views/work/model.sdc]]
set sdc [open $out_dir/${level}_$form.sdc w]
puts $sdc "proc at_mean_arrival {clock} { list -clock \$clock }"
while {[gets $source line] >= 0} {
  if {[regexp {^\s*source\s} $line]} continue
  puts $sdc $line
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $out_dir/${level}_$form.sdc

# Worst setup and hold slack at every port
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]]
set clock_names [lmap port $clock_ports {get_full_name $port}]
set csv [open $out_dir/${corner}_$form.csv w]
puts $csv "port,direction,setup_slack_ns,hold_slack_ns"
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e6} {
      lappend slacks ""
    } else {
      lappend slacks [format %.4f $slack]
      incr timed
    }
  }
  puts $csv [join [list $name [get_property $port direction] {*}$slacks] ,]
}
close $csv
if {$timed == 0} {
  puts "view_timing: FAIL, no port of $level has a timed path"
  exit 1
}
puts "view_timing $level $corner $form: $timed port checks written to $out_dir/${corner}_$form.csv"
