# Slice settings of release 2.0, the 512-channel derivative, read after the 1.0 slice's settings

# Kit
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# Floorplan
# The routed cells are taken as the synthesized cells with scan flops plus
# 15.5%: 14% for the clock tree, tie cells and repair as in the 1.x slices,
# and 1.5% for the spare clusters. The core is 1,020 um wide, the macros'
# 685.49 um and the side channel, which leaves the top about 220 um of
# channel under its notch.
set cell_growth 0.155
set channel_width 334.5

set macro_strips {
  coefficient RM_IHPSG13_2P_512x32_c2_bm_bist  u_correction.* R0
  difference  RM_IHPSG13_2P_512x32_c2_bm_bist  u_difference.* MX
  total       RM_IHPSG13_2P_512x32_c2_bm_bist  u_total.*      R0
  cross       RM_IHPSG13_2P_1024x32_c2_bm_bist u_cross.*      MX
}

# Spare clusters
# At least 12, one for every 220 by 250 um over the logic bands and the side channel
source spares/flow/common.tcl
set place_scripts {spares/flow/insert.tcl}
set spare_pitch {220.0 250.0}
set spare_min_clusters 12
set spare_dense_groups {}
set spare_dense_radius 0.0

# The spare flip-flops are placed after the chains are stitched and stay out
# of them; the floorplan check reads this.
lappend scan_exclude spare_*
