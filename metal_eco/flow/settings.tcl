# Settings of release 1.3's metal-only ECO: the spared top's, finishing from
# the ECO's own routed layout
source spares/flow/radiometer_backend.tcl

set routed_stage 5_route
