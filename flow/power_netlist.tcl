# Netlist of the final layout with the supply ports and every cell's supply pins
read_db $::env(FLOW_LEVEL_DIR)/6_final.odb
write_verilog -include_pwr_gnd $::env(NETLIST)
