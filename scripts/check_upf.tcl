# Names in the UPF against the final layout: domain elements and isolation signals

proc fail {message} {
  puts "check_upf: FAIL, $message"
  exit 1
}

foreach path [list $::env(UPF) $::env(LAYOUT_DB)] {
  if {![file readable $path]} { fail "$path is missing" }
}
read_db $::env(LAYOUT_DB)
read_upf $::env(UPF)
set block [ord::get_db_block]

set domains 0
foreach domain [$block getPowerDomains] {
  incr domains
  foreach element [$domain getElements] {
    if {$element eq "."} continue
    set inst [$block findInst $element]
    if {$inst eq "NULL"} { fail "domain [$domain getName] names $element, which is no instance" }
  }
}
if {$domains < 2} { fail "the UPF gives $domains power domains" }

set isolations 0
foreach isolation [$block getIsolations] {
  incr isolations
  set name [$isolation getIsolationSignal]
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "isolation [$isolation getName] is enabled by $name, which is no net" }
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] ? [[$iterm getInst] getName] : [continue]}
  }]
  if {[llength $drivers] != 1} { fail "$name is not driven by a register" }
  puts "check_upf: isolation [$isolation getName] is enabled by $name from register [lindex $drivers 0]"
}
if {$isolations == 0} { fail "the UPF gives no isolation" }
puts "check_upf: PASS, $domains domains and $isolations isolation strategies name objects of the layout"
