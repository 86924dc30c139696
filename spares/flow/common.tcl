# Spare cluster contents, shared by both levels
#
# Two abutting rows of 26.88 um each: the flip-flops, which are the clamp
# register's cell in release 1.2's routed top, and then the gates, the
# buffer, the tie cells and the antenna diode.
set spare_cluster_rows {
  {sg13g2_dfrbpq_2 sg13g2_dfrbpq_2}
  {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
   sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo sg13g2_antennanp}
}
set spare_clock_net smp_clk
set spare_clock_pin CLK
set spare_tie_high sg13g2_tiehi
set spare_tie_high_pin L_HI
set spare_tie_low sg13g2_tielo
set spare_tie_low_pin L_LO

# Inputs on the tie-high net: the flip-flops' resets, so that they stay
# inactive, and the NAND2 and AOI21 inputs; every other input is tied low.
set spare_high_pins {
  dfrbpq_2/RESET_B nand2_1/A nand2_1/B a21oi_1/A1 a21oi_1/A2 a21oi_1/B1
}

# Clusters keep this much room to macros, blocks and each other, in um
set spare_spacing 2.0
