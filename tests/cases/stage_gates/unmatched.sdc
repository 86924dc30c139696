# Stage gate case: a port that does not exist, and no output delays
create_clock -name smp_clk -period 8.695 [get_ports smp_clk]
set_input_delay 1.0 -clock smp_clk [get_ports sample_enable]
