# Slice settings of release 1.3: the grade's, and spare clusters
source grade/flow/radiometer_slice.tcl
source spares/flow/common.tcl
set place_scripts {spares/flow/insert.tcl}

# At least 12 clusters over the logic bands, one for every 220 by 250 um
set spare_pitch {220.0 250.0}
set spare_min_clusters 12
set spare_dense_groups {}
set spare_dense_radius 0.0

# The spare flip-flops stand outside the chains. They are placed after the
# chains are stitched, so this changes no chain; the floorplan check reads it.
lappend scan_exclude spare_*
