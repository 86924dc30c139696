# Power intent of the radiometer back end, on its final netlist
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
add_port_state VDD -state {on 1.08 1.20 1.32}
add_port_state VDD_SW -state {on 1.08 1.20 1.32} -state {off off}
add_port_state VSS -state {on 0.00}

create_pst backend_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst backend_states -state {on on on}
add_pst_state slices_off -pst backend_states -state {on off on}

add_power_state slice_supply -supply \
  -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL} \
  -state {OFF -supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}

# Isolation
# Every slice output is clamped to 0 in the top, on VDD, by the AND gates
# behind the clamp_cell wrapper, all enabled by one register of the power
# sequencer. The final netlist is flat, so that register's output keeps its
# RTL path (u_power_sequencer/clamp_open) as a single net name.
set_isolation slice_outputs -domain slices -applies_to outputs \
  -location parent -clamp_value 0 -isolation_supply_set top_supply \
  -isolation_signal u_power_sequencer.clamp_open -isolation_sense low
use_interface_cell slice_clamps -strategy slice_outputs -domain slices -lib_cells {sg13g2_and2_1}

# Both domains run at the same voltage, so no level shifter is needed.
set_level_shifter no_shift -domain slices -applies_to both -rule both -no_shift

# Power-down order
# The power sequencer takes the slices down one step a cycle at least:
# accumulation stops once the dump in flight has left (DRAIN), the clamps
# close (CLAMP), slice_reset rises (SLICE_RESET), and power_request falls
# (RELEASE). Only then may the regulator cut VDD_SW, and it answers with
# power_good low. Power-up runs the other way: power_request rises, the
# sequencer waits for power_good, holds slice_reset for 64 cycles, releases
# it and opens the clamps. The states below allow VDD_SW off only with the
# clamps closed and power_request low.
add_power_state slices -domain \
  -state {RUNNING -logic_expr {slice_supply == ON && u_power_sequencer.clamp_open == 1}} \
  -state {CLAMPED -logic_expr {slice_supply == ON && u_power_sequencer.clamp_open == 0}} \
  -state {OFF -logic_expr {slice_supply == OFF && u_power_sequencer.clamp_open == 0 && power_request == 0}}
