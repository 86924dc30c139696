Slice band heights
==================

The first routed slice gave the three logic bands 31%, 36% and 33% of the
height that the macros leave, our estimate before synthesis. The pictures of
the placed and routed layout showed the lower half of the south band empty
but for the sample wires, the accumulation band full from the channel to the
east end, and the global router's tightest places in the side channel beside
the coefficient and difference RAMs (109% at (57.6, 360.0) um). The
correction logic sits at the coefficient RAM's pins and next to the channel,
and it sends the separated samples north to the accumulation band through
that channel.

We moved 9% of the free height from the south band to the accumulation band
(22%, 45% and 33%). The coefficient and difference RAMs move 83 um south,
closer to the sample pins, and the accumulation band grows by the same.
Both runs below are on one netlist (12,750 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - 31 / 36 / 33
     - 22 / 45 / 33
   * - WNS at placement
     - 0.312 ns
     - 0.518 ns
   * - Overflowing gcell edges, placement / routing
     - 778 / 991
     - 91 / 132
   * - Tightest area after global routing
     - 110%
     - 105%
   * - Setup and hold slack, flow's extraction
     - 1.544 ns, 0.074 ns
     - 1.538 ns, 0.084 ns
   * - Macros ahead of the registers' mean clock
     - 0.48 to 0.74 ns
     - 0.44 to 0.48 ns
   * - Utilization, router violations
     - 52.1%, 0
     - 52.2%, 0

The new shares stay. The south band keeps some empty rows at its foot. They
cost nothing, because the core is sized for 52% overall.

The sign-off command then passed every group that it could run on this layout
(placement, macros, grid, routing, antenna, parasitics, corners, electrical,
slack, clocks, sdc, constrained, exceptions, drc and lvs), with 1.544 ns of
setup and 0.062 ns of hold slack over all modes and corners::

  PASS  drc          3 of 3 items passed, 1051 s
  PASS  lvs          11 of 11 items passed, 484 s
  figures: die_area_um2=1.4045e+06 core_area_um2=1.3826e+06 cell_area_um2=2.8189e+05
           setup_slack_ns=1.5439 hold_slack_ns=0.062091

Not run: the function, logic and project groups, power and IR (no workload
run of the slice yet), and the kit's density rules.
