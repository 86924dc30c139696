# Scan chains of the 1.0 top, in order from scan_in to scan_out, with places

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
read_lef $slice_lef
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
# Chains pass buffers, delay cells and inverter pairs that the repairs put in
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} {sg13g2_buf_* X sg13g2_dlygate* X sg13g2_inv_* Y} {
    if {[string match $pattern $master]} { return $pin }
  }
  return ""
}

# Scan data pins reached from a net, with an even number of inverters
proc chain_loads {net} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach {current parity} $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {$parity} { error "scan input of [$inst getName] is inverted" }
          lappend found $inst
          continue
        }
        set pin [pass_through $inst]
        if {$pin eq ""} continue
        set output [[$inst findITerm $pin] getNet]
        if {$output eq "NULL"} continue
        lappend next $output [expr {$pin eq "Y" ? !$parity : $parity}]
      }
    }
    set nets $next
  }
  return $found
}

# Whether a net reaches a port through such cells
proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [pass_through [$iterm getInst]]
        if {$pin eq ""} continue
        set output [[[$iterm getInst] findITerm $pin] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set nets $next
  }
  return 0
}

set out [open $::env(ECO_CHAINS) w]
puts $out "# chain\tindex\tflop\tx_um\ty_um"
set units [$block getDbUnitsPerMicron]
foreach {clock chains first_bit} $scan_clock_chains {
  for {set bit $first_bit} {$bit < $first_bit + $chains} {incr bit} {
    set net [[$block findBTerm "$scan_in_port\[$bit\]"] getNet]
    set index 0
    set end_port "$scan_out_port\[$bit\]"
    while {![reaches_port $net $end_port] || [llength [chain_loads $net]]} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        error "chain $bit: [llength $loads] scan inputs after flop $index"
      }
      set flop [lindex $loads 0]
      set box [$flop getBBox]
      puts $out [format "%d\t%d\t%s\t%.2f\t%.2f" $bit $index [$flop getName] \
        [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
      incr index
      set net [[$flop findITerm Q] getNet]
    }
    puts "chain $bit ($clock): $index flops"
  }
}
close $out
