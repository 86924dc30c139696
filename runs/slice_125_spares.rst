Slice of release 1.3 with spare cells
=====================================

The spared slice is the grade's slice laid out again with 18 spare clusters
in its base layers. It starts from the same netlist (the 1.0 slice netlist,
12,746 cells) and the same floorplan: 421 rows, outline, macro strips and
pins. The clusters are inserted right after global placement by
``spares/flow/insert.tcl``, which the flow's placement stage sources because
release 1.3's settings name it, so the clock tree, repair and routing see
them (physical plan, *Release 1.3: spare cells and a metal-only ECO*).

The insertion reads the box of the placed logic, (4.8, 3.8) to (878.9,
1,595.2) um, and lays a grid of 220 x 250 um over it. Of its 24 points, 18
stand on rows and each gives a cluster: four in the south band, eight in
the accumulation band, four in the north band, and one in the west column
beside each pair of macro strips; the other six fall on the strips::

  spares: logic placed in (4.8 3.8) (878.9 1595.2) um
  spares: 18 clusters, 3657.8 um2 of cells, clocked from smp_clk

A first pitch of 250 x 400 um gave 8 clusters, under the 12 asked, because
half of its points fell on the macro strips. The 36 spare flip-flops hang
on the ``smp_clk`` net before the tree is built, and the tree builder put
them on leaves with other flops (``clknet_leaf_177_smp_clk`` takes cluster
0's two).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
   * - Placement, setup (ns), utilization
     - -0.383, 51.0%
     - -0.383, 51.3%
   * - Clock tree and repair: setup, hold (ns); repair buffers, hold buffers
     - +0.820, +0.100; 322, 143
     - +0.832, +0.100; 284, 210
   * - Final, flow's extraction: setup, hold (ns)
     - +0.839, +0.061
     - +0.791, +0.058
   * - Cells, cell area, utilization
     - 16,231, 278,088 um\ :sup:`2`, 51.5%
     - 16,514, 282,511 um\ :sup:`2`, 51.8%

Placement starts with the same setup figure because global placement is the
same; the clusters come after it. The slice flow took 42 seconds from the
floorplan to the views.

Sign-off
--------

The whole run, with ``--record``, on the layout of commit ``d55e6c4``, took
21 minutes::

  PASS  slack        45 of 45 items passed, 144 s
  PASS  placement    3 of 3 items passed, 196 s
  PASS  ir           2 of 2 items passed, 410 s
  PASS  mutants      2 of 2 items passed, 430 s
  PASS  drc          3 of 3 items passed, 1241 s
  SIGNOFF PASS radiometer_slice_125_spares: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 slice
     - Spared slice
   * - Setup slack, worst mode and corner
     - 0.851 ns
     - 0.753 ns
   * - Hold slack, worst mode and corner
     - 0.052 ns (BIST write data into a 256x32 macro, fast corner)
     - 0.014 ns (correction write data into its 256x32 macro, fast corner)
   * - Power in the workload window
     - 49.4 mW
     - 49.6 mW
   * - Static IR drop, worst rail
     - 0.084%
     - 0.078%, against 0.6%
   * - Cell area, utilization
     - 278,088 um\ :sup:`2`, 51.5%
     - 282,511 um\ :sup:`2`, 51.85% (52% allowed)
   * - Spare clusters, cells, area
     - none
     - 18, 252, 3,658 um\ :sup:`2`
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 98.5%, 96.5%
     - 98.5%, 96.5%

The hold figure fell from 0.052 to 0.014 ns. The worst path is the write
data of the correction's 256x32 macro at the fast corner, where the macro's
clock buffer gives the macro its 0.5 ns lead and the data passes a
``buf_4`` and a ``buf_1`` that repair added; the flow read +0.058 ns on the
same layout. The
spare flops have tied inputs and no timing path of their own. Hold is met,
and the margin is listed as the thinnest of the release.

The kit's extra DRC rules ran with the main deck, as the slice's
configuration asks, and passed.

Own checks on the layout
------------------------

``make spares_slice_checks``: the floorplan check against release 1.2's
final slice as the outline to keep (36 passed: 421 rows, the same die, 0 of
258 pins moved, and the spare flip-flops outside the chains as the spare
settings list them), scan shift through the four chains at 8.000 ns, the
views with the spare list (18 clusters, 252 cells, none in use), and the
timing views against flat timing.
