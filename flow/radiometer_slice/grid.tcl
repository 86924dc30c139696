# Slice power grid

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails and upright straps
# The TopMetal1 straps are the slice's supply pins, which the top's TopMetal2
# crosses every 40 um, so they are wide enough for three columns of TopVia2.
# The stacks down to the rails keep the columns of a narrow strap, so that
# they block no more Metal2 and Metal4 tracks than before.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# The macros' supply pins run upright on Metal4, in the periphery and over the array, and Metal5 straps cross both
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
