# Functional constraints with 5 ns more setup uncertainty on smp_clk, which no register path meets
source flow/sdc/radiometer_backend_func.sdc
set_clock_uncertainty -setup 5.26 [get_clocks smp_clk]
