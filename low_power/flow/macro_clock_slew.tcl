# Slew at the macros' clock pins of a finished level, at the slow corner on
# its extracted wires, against SLEW_LIMIT in ns
source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(LAYOUT_SPEF)

set limit $::env(SLEW_LIMIT)
set worst 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match *CLK $name] || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/$name] slew_max]
    puts [format "%-45s %-11s %.3f ns" [$inst getName] $name $slew]
    set worst [expr {max($worst, $slew)}]
    incr count
  }
}
if {$count == 0} {
  error "macro clock slew: no macro clock pin found"
}
puts [format "macro clock slew: %d pins, worst %.3f ns, limit %.3f ns, %s" $count $worst $limit \
  [expr {$worst <= $limit ? "PASS" : "FAIL"}]]
if {$worst > $limit} {
  exit 1
}
