# Drives every clamp enable from power_request, so that the clamps close with the request instead of a cycle before it
/u_clamp\.u_cell /,/;/ s/\.B([^)]*)/.B(power_request)/
