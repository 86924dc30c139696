Top grid, first IR estimate
===========================

We estimated the static drop of the top's grid with the router's own power
grid analysis on the routed top, fed only at the eighteen taps (six a rail)
at the slow corner (1.08 V). The figures are estimates, for three reasons:
the inputs toggle at an activity of 0.5 rather than the workload's, each slice
draws its power at a single node, and that power, 68.5 mW a slice, comes from
the slice's routed netlist at the same activity. The top itself drew 53.5 mW.

The first grid had TopMetal2 straps 10 um wide at a 50 um pitch for each pair.
VDD stayed within the top's 1.0%, but VDD_SW and VSS, which carry the slices'
current, did not::

  Net              : VDD_SW
  Worstcase IR drop: 2.30e-02 V
  Percentage drop  : 2.13 %

Two changes followed. The straps became 13 um wide at a 40 um pitch, 7 um
apart, which covers 65% of TopMetal2 against its 70% density limit. Then a
TopMetal1 VDD_SW strap went up the middle of each gap, between the VDD and VSS
straps, so that the VDD_SW straps are joined at both sides of every slice and
the south taps reach them over it. A third trial moved all three VSS west taps
beside the slices, which draw five sixths of the VSS current. The worst VSS
point is in the channel above the gap between slices 1 and 2, where the clamp
enable's buffers stand, and it lost more than the slices gained, so the taps
went back.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VDD_SW
     - VSS
   * - straps 10 um at 50 um
     - 0.76%
     - 2.13%
     - 2.17%
   * - straps 13 um at 40 um
     - 0.66%
     - 1.67%
     - 1.82%
   * - and VDD_SW up the gaps
     - 0.66%
     - 1.55%
     - 1.82%
   * - and VSS west taps beside the slices
     - 0.67%
     - 1.55%
     - 2.60%

The grid of the last row but one stands. Under later layouts of the same
grid, with the scan chains stitched, the latest RTL and the capture mode in
the repairs, the figures moved between 0.48% and 0.72% on VDD and between
1.30% and 1.67% on VSS, while VDD_SW stayed at 1.55%. The worst VDD and VSS points are clusters of buffers
in the channel, and they move with the placement.

VDD_SW and VSS remain over the 1.0% that the top may take. We do not know yet
how much of that comes from the single node at which each slice draws its
power, since the drop is read at the slice's centre. Sign-off's IR check, with
the workload's power and the taps as its sources, has not been run yet.
