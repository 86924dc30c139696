# Takes the clamp register's reset straight from the smp_rst_n pin, in test mode as well, so that a reset pulse during shift closes the clamps
/u_power_sequencer\.clamp_open\$_DFF/,/;/ s/\.RESET_B([^)]*)/.RESET_B(smp_rst_n)/
