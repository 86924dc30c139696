Runs
====

Slow corner for setup and both corners for hold, with 5% derates and 0.26 ns
of setup uncertainty. Up to the clock tree the clock is ideal and the wires
are estimated from placement. Routed runs are timed either by the flow's own
extraction or by the sign-off command over all modes, as the column *Timed
by* says. Overflow counts the global router's gcell edges over their adjusted
capacity, DRC the router's violations. Area is the standard cells without
fill, with the utilization of the core in brackets. The record of each run
gives the cause and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Timed by
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
   * - :doc:`slice_sizing`
     - slice
     - placement
     - flow
     - 0.861
     - 0
     - not timed
     - not recorded
     - not run
     - 285,723 (52.7%)
   * - :doc:`slice_congestion` (sized for scan)
     - slice
     - placement
     - flow
     - 0.741
     - 0
     - not timed
     - 1,033
     - not run
     - 287,147 (51.3%)
   * - :doc:`slice_congestion` (channel capped at 50%)
     - slice
     - placement
     - flow
     - -7.200
     - -197.96
     - not timed
     - 4,839
     - not run
     - 287,884 (51.4%)
   * - :doc:`slice_congestion` (east sliver closed)
     - slice
     - routed
     - flow
     - 1.431
     - 0
     - 0.039
     - 806
     - 0
     - 297,188 (52.0%)
   * - :doc:`slice_first_signoff` (first)
     - slice
     - routed
     - sign-off
     - 0.949
     - 0
     - 0.015
     - 846
     - 0
     - 278,400 (52.0%)
   * - :doc:`slice_first_signoff` (ports and ties)
     - slice
     - routed, DRC and LVS
     - sign-off
     - 1.639
     - 0
     - 0.060
     - 693
     - 0
     - 279,804 (52.1%)
   * - :doc:`slice_bands` (31 / 36 / 33)
     - slice
     - routed
     - flow
     - 1.544
     - 0
     - 0.074
     - 991
     - 0
     - 280,985 (52.1%)
   * - :doc:`slice_bands` (22 / 45 / 33)
     - slice
     - routed, DRC and LVS
     - sign-off
     - 1.544
     - 0
     - 0.062
     - 132
     - 0
     - 281,889 (52.2%)
   * - :doc:`slice_signoff`
     - slice
     - whole sign-off, PASS
     - sign-off
     - 1.544
     - 0
     - 0.062
     - 132
     - 0
     - 281,889 (52.2%)
   * - :doc:`top_floorplan` (first layout with slice views)
     - top
     - routed
     - flow
     - 1.556
     - 0
     - 0.081
     - 18
     - 0
     - 253,626 (67.1%)
   * - :doc:`top_clock_tree` (150 um limit, no slice view)
     - top
     - clock tree
     - flow
     - 1.352
     - 0
     - 0.009
     - not recorded
     - not run
     - 250,812 (66.9%)
   * - :doc:`top_clock_tree` (no limit, no slice view)
     - top
     - clock tree
     - flow
     - 1.577
     - 0
     - 0.100
     - not recorded
     - not run
     - 248,050 (66.9%)
   * - :doc:`top_floorplan` (scan chains, new RTL)
     - top
     - routed
     - flow
     - 1.418
     - 0
     - 0.092
     - 89
     - 0
     - 257,088 (67.2%)
   * - :doc:`top_capture_timing` (capture repaired)
     - top
     - routed
     - sign-off, timing only
     - 0.047
     - 0
     - 0.026
     - not recorded
     - 0
     - 266,704 (67.3%)
   * - :doc:`top_capture_timing` (slice views with parasitics)
     - top
     - routed
     - sign-off, timing only
     - -0.498
     - -0.65
     - 0.099
     - 200
     - 0
     - 263,355 (67.2%)
   * - :doc:`top_signoff` (capture bound, clamp nets kept)
     - top
     - whole sign-off, FAIL
     - sign-off
     - 0.265
     - 0
     - 0.066
     - not recorded
     - 0
     - 258,792 (67.2%)
   * - :doc:`top_signoff` (second run: kit mux bypass, macros idle in shift)
     - top
     - whole sign-off, open on IR and mutants
     - sign-off
     - 0.292
     - 0
     - 0.072
     - not recorded
     - 0
     - 256,349 (67.1%)
   * - :doc:`make_signoff` (clean checkout, both levels)
     - both
     - whole sign-off, slice PASS, top OPEN
     - sign-off
     - 0.292
     - 0
     - 0.072
     - not recorded
     - 0
     - 256,349 (67.1%)
   * - :doc:`slice_outline` (421 rows, 2.2 um supply pins)
     - slice
     - whole sign-off, PASS
     - sign-off
     - 1.069
     - 0
     - 0.061
     - not recorded
     - 0
     - 281,710 (51.8%)
   * - :doc:`slice_outline` (421 rows, 6 um supply pins, full clock leaf)
     - slice
     - whole sign-off, FAIL on electrical
     - sign-off
     - 0.959
     - 0
     - 0.066
     - not recorded
     - 0
     - 281,400 (51.8%)
   * - :doc:`slice_outline` (macro clock buffers skip full leaves)
     - slice
     - whole sign-off, PASS
     - sign-off
     - 1.041
     - 0
     - 0.060
     - not recorded
     - 0
     - 282,039 (51.8%)
   * - :doc:`slice_outline` (port buffers at the pins)
     - slice
     - whole sign-off, PASS
     - sign-off
     - 1.144
     - 0
     - 0.066
     - not recorded
     - 0
     - 282,014 (51.8%)
   * - :doc:`top_grid_ir` (south taps under the slices' centres)
     - top
     - routed, IR run only
     - flow
     - 0.263
     - 0
     - 0.061
     - not recorded
     - 0
     - 264,774 (67.7%)
   * - :doc:`top_grid_ir` (and slice pins 6 um wide)
     - top
     - routed, IR run only
     - flow
     - 0.566
     - 0
     - 0.076
     - not recorded
     - 0
     - 262,048 (67.6%)
   * - :doc:`top_signoff` (third run, on the final slice)
     - top
     - whole sign-off, PASS
     - sign-off
     - 0.646
     - 0
     - 0.089
     - not recorded
     - 0
     - 265,554 (67.7%)
   * - :doc:`make_signoff` (clean checkout at eddc59a, both levels)
     - both
     - whole sign-off, PASS at both levels
     - sign-off
     - 0.646
     - 0
     - 0.089
     - not recorded
     - 0
     - 265,554 (67.7%)
   * - :doc:`eco_release_1_1` (time-out compared with the register)
     - top ECO
     - placement
     - flow
     - -0.980
     - -2.05
     - 0.100
     - 86 on 71 edges
     - not run
     - 275,114 (67.8%)
   * - :doc:`eco_release_1_1` (upper 16 bits compared)
     - top ECO
     - routed
     - flow
     - 0.025
     - 0
     - 0.095
     - not recorded
     - 0
     - 276,669 (67.8%)
   * - :doc:`eco_release_1_1` (time-out counted down, first complete trial)
     - top ECO
     - routed
     - flow
     - 0.297
     - 0
     - 0.101
     - not recorded
     - 0
     - 277,523 (67.8%)
   * - :doc:`eco_release_1_1` (antennas without margin, diodes at slice inputs)
     - top ECO
     - routed
     - flow
     - 0.296
     - 0
     - 0.101
     - 52 on 45 edges
     - 0
     - 277,621 (67.8%)
   * - :doc:`eco_release_1_1` (whole run with --record)
     - top ECO
     - whole sign-off, PASS
     - sign-off
     - 0.212
     - 0
     - 0.089
     - 52 on 45 edges
     - 0
     - 277,621 (67.8%)
   * - :doc:`make_signoff` (clean checkout at 33a42b8, slice and ECO)
     - slice and top ECO
     - whole sign-off, PASS for both
     - sign-off
     - 0.212
     - 0
     - 0.089
     - 52 on 45 edges
     - 0
     - 277,621 (67.8%)
   * - :doc:`extra_drc_rules` (slice, main deck and extra rules)
     - slice
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 282,014 (51.8%)
   * - :doc:`extra_drc_rules` (1.0 top, main deck and extra rules)
     - top
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 6 (Slt.c.TM2)
     - 265,554 (67.7%)
   * - :doc:`extra_drc_rules` (release 1.1's top before its slits)
     - top ECO
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 6 (Slt.c.TM2)
     - 277,621 (67.8%)
   * - :doc:`extra_drc_rules` (release 1.1's top with TopMetal2 slits)
     - top ECO
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 277,621 (67.8%)
   * - :doc:`make_signoff` (first clean checkout at 0e871f9; two own cases read the 1.0 top's run)
     - slice and top ECO
     - whole sign-off, PASS for both; make status 2
     - sign-off
     - 0.212
     - 0
     - 0.089
     - 52 on 45 edges
     - 0
     - 277,621 (67.8%)
   * - :doc:`slice_125` (1.0 netlist at 8.000 ns)
     - slice 125 MHz
     - whole sign-off, PASS
     - sign-off
     - 0.851
     - 0
     - 0.052
     - 66 on 61 edges
     - 0
     - 278,088 (51.5%)
   * - :doc:`top_125` (first run, each bus split in two straps)
     - top 125 MHz
     - routed
     - flow
     - 0.446
     - 0
     - 0.066
     - 81 on 73 edges
     - 252 (TopVia2 under the tap stubs)
     - 270,904 (67.7%)
   * - :doc:`top_125` (landing under the stubs kept whole)
     - top 125 MHz
     - whole sign-off, PASS
     - sign-off
     - 0.161
     - 0
     - 0.047
     - 81 on 73 edges
     - 0
     - 270,904 (67.7%)
   * - :doc:`extra_drc_rules` (125 MHz top, split buses, no slits)
     - top 125 MHz
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 270,904 (67.7%)
   * - :doc:`extra_drc_rules` (125 MHz slice)
     - slice 125 MHz
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 278,088 (51.5%)
   * - :doc:`make_signoff` (clean checkout at c2e43a1, five layouts)
     - both levels of both grades
     - whole sign-off, PASS for all four configurations
     - sign-off
     - 0.161 (125 MHz top)
     - 0
     - 0.047 (125 MHz top)
     - 81 on 73 edges (125 MHz top)
     - 0
     - 270,904 (67.7%)
   * - :doc:`slice_125_spares` (18 spare clusters)
     - slice 1.3
     - whole sign-off, PASS
     - sign-off
     - 0.753
     - 0
     - 0.014
     - 70 on 57 edges
     - 0
     - 282,511 (51.8%)
   * - :doc:`top_125_spares` (58 clusters at a 260 x 150 um pitch)
     - top 1.3
     - placement
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - not recorded
   * - :doc:`top_125_spares` (26 clusters, first run)
     - top 1.3
     - finishing
     - flow
     - -0.641
     - 1.52
     - 0.080
     - not recorded
     - 0
     - 280,152 (67.8%)
   * - :doc:`top_125_spares` (clamps under their slice pins)
     - top 1.3
     - finishing
     - flow
     - 0.189
     - 0
     - 0.085
     - not recorded
     - 0
     - 282,087 (67.9%)
   * - :doc:`top_125_spares` (setup repair to 0.3 ns)
     - top 1.3
     - whole sign-off, PASS
     - sign-off
     - 0.248
     - 0
     - 0.090
     - 37 on 37 edges
     - 0
     - 283,524 (67.9%)
   * - :doc:`metal_eco_13` (router alone, other nets ``dont_touch``)
     - top 1.3 ECO
     - routing
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0; 29 unchanged nets moved
     - 283,524 (67.9%)
   * - :doc:`metal_eco_13` (held nets without metal patches)
     - top 1.3 ECO
     - routing
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 3 in the spliced layout (2 shorts)
     - 283,524 (67.9%)
   * - :doc:`metal_eco_13` (first whole run, write register at fanout 9)
     - top 1.3 ECO
     - whole sign-off, stopped after electrical FAIL
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 283,524 (67.9%)
   * - :doc:`metal_eco_13` (bit 1 from bit 0's old term)
     - top 1.3 ECO
     - whole sign-off, PASS
     - sign-off
     - 0.246
     - 0
     - 0.090
     - not rerouted globally (28 nets)
     - 0
     - 283,524 (67.9%)
   * - :doc:`extra_drc_rules` (release 1.3 ECO top)
     - top 1.3 ECO
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 283,524 (67.9%)
   * - :doc:`make_signoff` (clean checkout at 55cc9d8, eight layouts)
     - three release lines
     - whole sign-off, PASS for all six configurations
     - sign-off
     - 0.246 (release 1.3 ECO top)
     - 0
     - 0.014 (release 1.3 slice)
     - 37 on 37 edges (release 1.3 top)
     - 0
     - 283,524 (67.9%)
   * - :doc:`derivative_outline` (first layout)
     - slice 2.0
     - finished, views
     - flow
     - 0.632
     - 0
     - 0.010
     - 16 edges, 19 tracks (route stage)
     - 0
     - 286,546 (51.8%)
   * - :doc:`derivative_outline` (first layout)
     - top 2.0
     - finished, views
     - flow
     - 0.269
     - 0
     - 0.062
     - 59 edges over adjusted capacity, none without a free track
     - 0
     - 287,060 (70.5%)
   * - :doc:`slice_512_signoff` (first whole run)
     - slice 2.0
     - whole sign-off, FAIL on the record only
     - sign-off
     - 0.636
     - 0
     - 0.038
     - not rerouted
     - 0
     - 286,546 (51.8%)
   * - :doc:`slice_512_signoff` (with ``--record``)
     - slice 2.0
     - whole sign-off, PASS
     - sign-off
     - 0.636
     - 0
     - 0.038
     - not rerouted
     - 0
     - 286,546 (51.8%)
   * - :doc:`released_layouts` (clean clone at 9d561af)
     - eight 1.x layouts
     - finished, compared with the release digests
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - unchanged
   * - :doc:`top_512_signoff`
     - top 2.0
     - whole sign-off, PASS
     - sign-off
     - 0.124
     - 0
     - 0.051
     - not rerouted
     - 0
     - 287,060 (70.5%)
   * - :doc:`released_layouts` (clean clone at 251effa)
     - eight 1.x layouts
     - finished, compared with the release digests
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - unchanged
   * - :doc:`top_512_signoff` (trial copy, slice clock lead 1.535 ns)
     - top 2.0
     - global route
     - flow
     - -0.253
     - not recorded
     - 0.100
     - not recorded
     - not run
     - not recorded
   * - :doc:`top_512_signoff` (second layout, slice clocks balanced)
     - top 2.0
     - whole sign-off, PASS
     - sign-off
     - 0.370
     - 0
     - 0.041
     - not rerouted
     - 0
     - 288,285 (70.5%)
   * - :doc:`slice_512_signoff` (whole run on the outline goal)
     - slice 2.0
     - whole sign-off, PASS
     - sign-off
     - 0.636
     - 0
     - 0.038
     - not rerouted
     - 0
     - 286,550 (51.8%)
   * - :doc:`top_512_signoff` (whole run on the outline goal)
     - top 2.0
     - whole sign-off, PASS
     - sign-off
     - 0.370
     - 0
     - 0.041
     - not rerouted
     - 0
     - 288,285 (70.5%)
   * - :doc:`extra_drc_rules` (release 2.0 slice)
     - slice 2.0
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 286,550 (51.8%)
   * - :doc:`extra_drc_rules` (release 2.0 top)
     - top 2.0
     - DRC only
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 288,285 (70.5%)
   * - :doc:`make_signoff` (clean checkout at b52aa65, ten layouts)
     - four release lines
     - whole sign-off, PASS for all eight configurations
     - sign-off
     - 0.161 (release 1.2 top)
     - 0
     - 0.014 (release 1.3 slice)
     - not recorded
     - 0
     - not recorded
   * - :doc:`released_layouts` (working build, release 1.3's stages with the clamp script as input)
     - three 1.x lines and release 2.0
     - final layouts, 20 of 20 digests equal
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - not recorded
   * - :doc:`make_signoff` (release runs of release 2.0, working checkout)
     - slice and top 2.0
     - whole sign-off with ``--release``, PASS
     - sign-off
     - 0.370 (top)
     - 0
     - 0.038 (slice)
     - not rerouted
     - 0
     - not recorded
   * - :doc:`power_breakdown` (release 2.0's final layouts, power only)
     - slice and top 2.0
     - power in the peak window and over one integration
     - sign-off
     - not timed
     - not timed
     - not timed
     - not rerouted
     - not run
     - 286,546 / 288,285
   * - :doc:`low_power_measures` (slice trials: tree; tree and recovery; release 2.1's RTL)
     - slice
     - routed, power only
     - flow
     - 0.740; 0.615; 0.626
     - 0
     - 0.095; 0.097; 0.074
     - not recorded
     - 0
     - 283,295; 282,199; 285,538
   * - :doc:`low_power_measures` (top trials on release 2.0's slices: tree; tree and recovery; release 2.1's RTL)
     - top
     - routed, power only
     - flow
     - 0.220; 0.330; 0.486
     - 0
     - 0.070; 0.097; 0.065
     - not recorded
     - 0
     - 286,842; 286,927; 282,876
   * - :doc:`slice_512_low_power_signoff`
     - slice 2.1
     - whole sign-off with ``--record``, PASS
     - sign-off
     - 0.533
     - 0
     - 0.053
     - not recorded
     - 0
     - 282,718 (51.6%)
   * - :doc:`top_512_low_power_signoff` (with power recovery)
     - top 2.1
     - whole sign-off with ``--record``, PASS; recovery then left out
     - sign-off
     - 0.305
     - 0
     - 0.051
     - not recorded
     - 0
     - 281,524 (70.4%)
   * - :doc:`top_512_low_power_signoff` (without power recovery)
     - top 2.1
     - whole sign-off with ``--record``, PASS; flat hold -0.024 ns
     - sign-off
     - 0.622
     - 0
     - 0.051
     - not recorded
     - 0
     - 286,169 (70.5%)
   * - :doc:`top_512_low_power_signoff` (hold ECO, released layout)
     - top 2.1
     - whole sign-off with ``--record``, PASS; flat hold +0.036 ns
     - sign-off
     - 0.622
     - 0
     - 0.069
     - not recorded
     - 0
     - 286,183 (70.5%)
   * - :doc:`make_signoff` (clean checkout at 4643241, whole runs side by side)
     - four release lines
     - whole sign-off, PASS for all eight configurations, in 183 minutes
     - sign-off
     - 0.161 (release 1.2 top)
     - 0
     - 0.014 (release 1.3 slice)
     - not recorded
     - 0
     - not recorded
   * - :doc:`extra_drc_rules` (release 2.1 top)
     - top 2.1
     - DRC only, extra rules, PASS
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - 286,183 (70.5%)
   * - :doc:`port_and_drain_repairs` (2.1 top, first table repair)
     - top 2.1
     - whole sign-off, FAIL: gatesim, the ``scan`` run on the final netlist
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - :doc:`port_and_drain_repairs` (1.2 top, before the reset rewire)
     - top 1.2
     - whole sign-off, FAIL: slack, scan capture at the slow corner
     - sign-off
     - -0.099
     - -0.146
     - not recorded
     - not recorded
     - 0
     - not recorded
   * - :doc:`port_and_drain_repairs` (1.1 top, repaired)
     - top 1.1
     - whole sign-off with ``--record``, PASS; flat setup +0.047 ns
     - sign-off
     - 0.046
     - 0
     - 0.033
     - not recorded
     - 0
     - 271,872 (67.7%)
   * - :doc:`port_and_drain_repairs` (1.2 top, repaired)
     - top 1.2
     - whole sign-off with ``--record``, PASS after the reset rewire; flat setup +0.015 ns
     - sign-off
     - 0.006
     - 0
     - 0.086
     - not recorded
     - 0
     - 272,483 (67.8%)
   * - :doc:`port_and_drain_repairs` (1.3 top, repaired)
     - top 1.3
     - whole sign-off with ``--record``, PASS; 29 ECO nets
     - sign-off
     - 0.470
     - 0
     - 0.051
     - not recorded
     - 0
     - 282,671 (67.9%)
   * - :doc:`port_and_drain_repairs` (2.0 top, repaired)
     - top 2.0
     - whole sign-off with ``--record``, PASS; flat setup +0.002 ns
     - sign-off
     - 0.234
     - 0
     - 0.067
     - not recorded
     - 0
     - 283,651 (70.5%)
   * - :doc:`port_and_drain_repairs` (2.1 top, repaired)
     - top 2.1
     - whole sign-off with ``--record``, PASS; timing views 31.4 ps
     - sign-off
     - 0.834
     - 0
     - 0.045
     - not recorded
     - 0
     - 287,746 (70.5%)
   * - :doc:`port_and_drain_repairs` (clean ``make signoff`` at 6708a1e)
     - four release lines
     - whole sign-off, PASS for all eight configurations, in 110 minutes
     - sign-off
     - 0.006 (release 1.2 top)
     - 0
     - 0.014 (release 1.3 slice)
     - not recorded
     - 0
     - not recorded
   * - :doc:`port_and_drain_repairs` (extra DRC rules, 2.0 top, repaired)
     - top 2.0
     - DRC only, extra rules, PASS, 90 minutes
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - not recorded
   * - :doc:`port_and_drain_repairs` (extra DRC rules, 2.1 top, repaired)
     - top 2.1
     - DRC only, extra rules, PASS, 90 minutes
     - not timed
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0
     - not recorded
   * - :doc:`port_and_drain_repairs` (1.3 spared top, repaired)
     - top 1.3
     - whole sign-off with ``--record``, PASS
     - sign-off
     - 0.469
     - 0
     - 0.051
     - not recorded
     - 0
     - 282,671 (67.9%)
   * - :doc:`held_request_and_table_reset` (2.0 top, before the clamp rewire)
     - top 2.0
     - timing only, FAIL at ``scan_out[3]``
     - sign-off
     - -0.127
     - not recorded
     - 0.029
     - not recorded
     - 0
     - 285,708 (70.5%)
   * - :doc:`held_request_and_table_reset` (1.1 top, slice 0's clamps moved)
     - top 1.1
     - whole sign-off with ``--record``, PASS; flat setup -0.215 ns
     - sign-off
     - 0.027
     - 0
     - 0.070
     - not recorded
     - 0
     - 274,386 (67.8%)
   * - :doc:`held_request_and_table_reset` (1.1 top, clamps of slices 2 and 3 behind buffers on their own nets)
     - top 1.1
     - timing only, FAIL at ``scan_out[13]``
     - sign-off
     - -0.100
     - not recorded
     - 0.070
     - not recorded
     - not run
     - not recorded
   * - :doc:`held_request_and_table_reset` (1.1 top, one buffer a slice on the register's output)
     - top 1.1
     - timing only, ``electrical`` FAIL: fanout 9 of 8 at the clamp register
     - sign-off
     - 0.181
     - 0
     - 0.070
     - not recorded
     - not run
     - not recorded
   * - :doc:`held_request_and_table_reset` (1.1 top)
     - top 1.1
     - whole sign-off with ``--record``, PASS; flat setup +0.205 ns
     - sign-off
     - 0.469
     - 0
     - 0.070
     - not recorded
     - 0
     - 274,410 (67.8%)
   * - :doc:`held_request_and_table_reset` (1.2 top)
     - top 1.2
     - whole sign-off with ``--record``, PASS; flat setup +0.086 ns
     - sign-off
     - 0.585
     - 0
     - 0.074
     - not recorded
     - 0
     - 278,848 (67.8%)
   * - :doc:`held_request_and_table_reset` (1.3 top, before the spared top's clamp rewire)
     - top 1.3
     - whole sign-off with ``--record``, PASS; flat setup -0.025 ns at ``scan_out[13]``
     - sign-off
     - 0.358
     - 0
     - 0.072
     - not recorded
     - 0
     - 288,210 (67.9%)
   * - :doc:`held_request_and_table_reset` (1.3 spared top)
     - top 1.3
     - whole sign-off with ``--record``, PASS
     - sign-off
     - 0.528
     - 0
     - 0.072
     - not recorded
     - 0
     - 288,281 (67.9%)
   * - :doc:`held_request_and_table_reset` (1.3 top)
     - top 1.3
     - whole sign-off with ``--record``, PASS; 30 ECO nets
     - sign-off
     - 0.526
     - 0
     - 0.072
     - not recorded
     - 0
     - 288,281 (67.9%)
   * - :doc:`held_request_and_table_reset` (2.0 top)
     - top 2.0
     - whole sign-off with ``--record``, PASS after the clamp rewire; flat setup +0.006 ns
     - sign-off
     - 0.278
     - 0
     - 0.029
     - not recorded
     - 0
     - 285,732 (70.5%)
   * - :doc:`held_request_and_table_reset` (2.1 top, hold cells at the old registers)
     - top 2.1
     - whole sign-off with ``--record``, PASS; flat hold -0.078 ns at ``scan_in[18]``
     - sign-off
     - 0.304
     - 0
     - 0.026
     - not recorded
     - 0
     - 289,253 (70.5%)
   * - :doc:`held_request_and_table_reset` (2.1 top, one hold cell moved)
     - top 2.1
     - whole sign-off with ``--record``, PASS; flat hold -0.008 ns at ``scan_in[17]``
     - sign-off
     - 0.304
     - 0
     - 0.081
     - not recorded
     - 0
     - 289,255 (70.5%)
   * - :doc:`held_request_and_table_reset` (2.1 top)
     - top 2.1
     - whole sign-off with ``--record``, PASS; timing views 29.7 ps
     - sign-off
     - 0.304
     - 0
     - 0.081
     - not recorded
     - 0
     - 289,255 (70.5%)
