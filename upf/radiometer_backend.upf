# Power intent of the radiometer back end: the top on VDD, the four slices on VDD_SW
upf_version 2.1

set_scope /

# Supply ports and nets
# VDD_SW is cut by a regulator outside the block, so the block holds no switch.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set top_supply -function {power VDD} -function {ground VSS}
create_supply_set slice_supply -function {power VDD_SW} -function {ground VSS}

# Domains
create_power_domain top -include_scope -supply {primary top_supply}
create_power_domain slices -elements {u_slice0 u_slice1 u_slice2 u_slice3} -supply {primary slice_supply}

# Supply states
add_port_state VDD -state {on 1.20}
add_port_state VDD_SW -state {on 1.20} -state {off off}
add_port_state VSS -state {on 0.00}

create_pst backend_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst backend_states -state {on on on}
add_pst_state slices_off -pst backend_states -state {on off on}

# Isolation
# Every slice output is clamped to 0 in the top, on VDD, by the AND gates
# behind the clamp_cell wrapper. The clamp register drives their enable and
# closes them (clamp_open low) before the regulator may cut VDD_SW.
set_isolation slice_outputs -domain slices -applies_to outputs \
  -location parent -clamp_value 0 -isolation_supply_set top_supply \
  -isolation_signal clamp_open -isolation_sense low
use_interface_cell slice_clamps -strategy slice_outputs -domain slices -lib_cells {sg13g2_and2_1}

# Both domains run at the same voltage, so no level shifter is needed.
set_level_shifter no_shift -domain slices -applies_to both -rule both -no_shift
