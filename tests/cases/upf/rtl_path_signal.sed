# The isolation signal by its RTL path, which the flat final netlist does not have
s#-isolation_signal u_power_sequencer\.clamp_open#-isolation_signal u_power_sequencer/clamp_open#
