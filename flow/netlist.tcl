# Netlist of a saved layout stage, for equivalence and gate simulation
read_db $env(LAYOUT_DB)
write_verilog $env(NETLIST)
