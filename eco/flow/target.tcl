# Target netlist of the ECO: the patched RTL's synthesis with the 1.0 scan
# flops and chains. Every 1.0 flop keeps its place in its chain. The new
# flops of a module are appended to the smp_clk chain whose last flop lies
# nearest to that module's 1.0 flops, ahead of the chain's scan_out buffer.

source eco/flow/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
read_lef $slice_lef
foreach {corner view} $slice_libs {
  read_liberty -corner $corner $slice_dir/$view
}
read_verilog $::env(ECO_SYNTH)
link_design $design

set block [ord::get_db_block]
scan::swap -enable $scan_enable -exclude $scan_exclude

# 1.0 chains
set chains {}
set places {}
set channel [open $::env(ECO_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] bit index flop x y
  dict lappend chains $bit $flop
  dict set places $flop [list $x $y]
}
close $channel

# New scan flops, by module
set new_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [$inst getName]
  if {[dict exists $places $name]} continue
  if {[scan::matches $name $scan_exclude]} continue
  dict lappend new_flops [lindex [split $name .] 0] $name
}

# Chain that ends nearest to each module's 1.0 flops
set smp_bits {}
foreach {clock count first_bit} $scan_clock_chains {
  if {$clock ne "smp_clk"} continue
  for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} { lappend smp_bits $bit }
}
set appended {}
foreach module [lsort [dict keys $new_flops]] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {flop place} $places {
    if {[string match "$module.*" $flop]} {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
      incr count
    }
  }
  if {$count == 0} { error "no 1.0 flop of $module to place its new flops by" }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set best ""
  foreach bit $smp_bits {
    lassign [dict get $places [lindex [dict get $chains $bit] end]] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $bit
      set best_distance $distance
    }
  }
  set members [lsort -dictionary [dict get $new_flops $module]]
  dict lappend appended $best {*}$members
  puts [format "eco: %d new flops of %s join chain %d, whose end lies %.0f um from the module's flops" \
    [llength $members] $module $best $best_distance]
}

# Stitch every chain as the 1.0 flow did, with the new flops at the end
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
dict for {bit members} $chains {
  if {[dict exists $appended $bit]} {
    lappend members {*}[dict get $appended $bit]
  }
  set previous [scan::port_net $block "$scan_in_port\[$bit\]"]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "flop $name of chain $bit is not in the new netlist" }
    set input [$inst findITerm SCD]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${name}_q"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "$scan_out_port\[$bit\]"]
  set old_net [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
  $port connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${bit}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts "eco: chain $bit has [llength $members] flops"
}

# Gates of the new synthesis get names of their own, so that none pairs by
# name with an unrelated 1.0 gate that happens to share its number
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst findITerm SCD] ne "NULL"} continue
  if {[string match scan_out_*_buffer [$inst getName]]} continue
  $inst rename "eco_[$inst getName]"
}

write_verilog $::env(ECO_TARGET)
