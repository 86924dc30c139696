# Ties the enable of slice 0's dump_valid clamp high, so that the slice's output reaches the top while it is off
/g_isolation\[0\]\.u_isolation\.g_clamp\[112\]\.u_clamp\.u_cell /,/;/ s/\.B([^)]*)/.B(1'b1)/
