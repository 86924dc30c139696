Outline of the 512-channel derivative
=====================================

We derived the outlines of release 2.0 from its first synthesis and laid
both levels out once through routing, finishing and views, at commits
``b813b55`` (slice) and ``0123728`` (top). The derivation is in the physical
plan (*Radiometer back end physical plan*, *Release 2.0: the 512-channel
derivative*); this record keeps what the runs showed.

Slice
-----

The floorplan sized the core from the netlist as in 1.x, with the side
channel set for a core 1,020 um wide::

  floorplan: core 1020.00 x 1897.56 um, macros 716118 um2, cells with scan 250768 um2, planned 289637 um2
  core 1935511 um2, 12808 cells 250768 um2, macros 716118 um2, utilization 50.0%

The placed slice met the period with 0.81 ns to spare at the slow corner,
with scan flops, clock gates, OCV and uncertainty in, so no RTL path needed
a change. The trial global route after placement left 20 gcell edges over
capacity (100 in release 1.3's spared slice), at the mouths of the side
channel by the macro corners. The route stage's own global route ended
with 16 edges 19 tracks over, and detailed routing converged to no
violation in five passes, with 127 jumpers and 3 diodes.

Top
---

The die followed from the slice's abstract: 4,317.60 x 2,878.40 um, the
notch 1,727.52 x 719.60 um and 223.44 um of channel under it::

  Die 4317.60 x 2878.40 um, slice 1029.60 x 1905.12 um at a pitch of 1071.84 um
  Notch from x 2590.08 and y 2158.80, channel under it 223.44 um high

With 1.x's 90.72 um between the readout buffers, the trial route after
placement put 130 gcell edges over capacity, about a hundred of them in
that channel and at its east end. Eight rows more (120.96 um) left 37 in the
whole die and 3 there, and the final global route had 59 edges over their
adjusted capacity, all with free tracks, the fullest gcell at 95%.

At placement, before any repair, the top missed by 0.919 ns in ``func``:
every failing endpoint was a top ``scan_out`` port, reached from the clamp
register through the clamps and slice 3's ``scan_out``, a wire across the
die and no RTL logic. The worst logic path kept +0.241 ns. The capture reset
to slice 3's isolation registers read -2.958 ns there, since placement
repairs only ``func``. After the tree and its repair the top missed by
0.160 ns, and at global route it met with +0.218 ns, within 5% of the
period, so no RTL change followed.

Watched paths
-------------

The cross RAM read in the slice and the master table reads in the top
(design review D3), by stage, from ``make CHANNELS=512 LEVEL=<level>
watched_paths``. At placement the macros' early clock is an ideal latency;
from the tree on it is the tree's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice cross RAM read (ns)
     - Top master table 0 / 1 (ns)
   * - Placement
     - +0.810
     - +0.979 / +0.881
   * - Clock tree
     - +0.634
     - +1.041 / +0.950
   * - Global route
     - +0.616
     - +1.092 / +0.985
   * - Final, flow extraction
     - +0.632
     - +1.051 / +0.941

The cross RAM's read takes 7.82 ns derated at 0.058 ns of clock slew, near
the plan's 7.85 ns, and the routed macros lead their registers by 0.51 ns
(cross) and 0.43 to 0.45 ns (tables).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Cells, routed
     - 16,720 (286,546 um\ :sup:`2`)
     - 14,717 (287,060 um\ :sup:`2`)
   * - Utilization of the core
     - 51.8%
     - 70.5% (slices and macros included)
   * - Setup, flow extraction
     - +0.632 ns
     - +0.269 ns
   * - Hold, flow extraction
     - +0.010 ns
     - +0.062 ns
   * - Router violations
     - 0
     - 0
   * - Spare clusters
     - 20
     - 27

Sign-off checks run with ``--only`` and their own output folders on these
layouts, before the whole runs: on the slice, placement, macros, grid,
routing, antenna, DRC (28 minutes), LVS, slack, clocks and electrical all
passed (setup +0.636 ns, hold +0.038 ns); on the top, slack, clocks,
electrical, placement, macros, grid, routing, antenna, sdc, constrained,
exceptions and crossings all passed (setup +0.124 ns on the capture reset
path to slice 3's isolation registers, 0.145 ns worse than the flow, hold
+0.051 ns). Power, IR, DRC and LVS of the top and the benches were left to
the whole runs.
