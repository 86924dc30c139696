# The router's own commands for the ECO on a routed layout

namespace eval eco_layout {}

# Opens the session of edits whose routes global_route -end_incremental updates
proc eco_layout::open_edits {} {
  follow_edits
}

# The design takes on a new netlist: registers, blocks and ports get its
# signals, and the cells that still serve stay
proc eco_layout::take_netlist {file} {
  set changed [update_netlist $file]
  puts "eco: $changed nets have other pins"
}

# Places the changed cells, removing fillers where they need room, and
# routes the changed nets globally
proc eco_layout::place_edits {} {
  set result [follow_edits]
  puts "eco: edits placed and routed, [dict get $result overflow] overflow on [dict get $result edges] edges"
  return $result
}
