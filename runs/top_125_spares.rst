Top of release 1.3 with spare cells
===================================

The spared top is the grade's top laid out again with 26 spare clusters,
over the spared slice's views. It starts from release 1.2's top netlist,
copied from the grade's synthesis, and from the same floorplan: outline,
pins, pin order, notch, TopMetal2 taps and split south buses. The placement
stage sources two scripts that release 1.3's settings name: the clamps move
under their slice pins, and the clusters are inserted
(physical plan, *Release 1.3: spare cells and a metal-only ECO*). This
layout is the start of the metal-only ECO (runs record *Metal-only ECO of
release 1.3*), so it keeps its own whole sign-off run.

Runs
----

Cluster count
  A grid of 260 x 150 um over the box of the placed logic gave 58 clusters
  (11,786 um\ :sup:`2`, 4.5% of the top's cells), far over the plan's 24 at
  about 2%. A pitch of 400 x 280 um gives 18 on the grid, along the
  channel's middle and over the west leg, and with four beside each of the
  power sequencer and the register file 26 in all::

    spares: logic placed in (4.8 1627.5) (3691.7 2483.6) um
    spares: 26 clusters, 5283.5 um2 of cells, clocked from smp_clk

First run
  The flow ended at -0.641 ns, on four of the top's scan outputs. On
  ``scan_out[15]`` the slice's ``scan_out[3]`` drove 0.106 pF with a
  0.666 ns slew (release 1.2: 0.005 pF), because global placement had left
  the clamp on that pin at the west end of slice 3's strip, 850 um from the
  pin. That clamp feeds no register in the strip, only the top's chain
  towards the west edge, so nothing kept it at its pin, and the wire before
  it hangs on the slice's ``buf_1`` port buffer. In release 1.2 the same
  clamp happened to land at its pin. The global placement had changed
  because the timing-driven placer reads the spared slice's views, whose
  arcs differ slightly from release 1.2's.

Clamps at their pins
  Each clamp now moves under its slice pin before legalization
  (``spares/flow/clamps.tcl``; the farthest moved 872.6 um). The second run
  met every path, with the flow's worst setup at +0.189 ns on the capture
  reset to slice 3's isolation registers. Repair there had built a chain of
  25 buffers, with fanout buffers strung along the strip, where release
  1.2's chain had 13. Release 1.2's sign-off read that path 0.23 ns worse
  than its flow, so +0.189 ns would not have held.

Setup margin
  Setup repair after the clock tree and after global routing now aims
  0.3 ns past zero (``setup_repair_options``, empty by default). The third
  run ends at +0.388 ns by the flow's extraction, with the capture reset
  path at +0.39 ns, and is the signed-off layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Spared top, third run
   * - Placement, setup (ns)
     - -0.707
     - -1.226
   * - Clock tree and repair, setup and hold (ns)
     - +0.007, +0.100
     - -1.130, +0.101
   * - Global route and repair, setup (ns)
     - +0.374
     - +0.354
   * - Final, flow's extraction, setup and hold (ns)
     - +0.446, +0.066
     - +0.388, +0.081
   * - Cells, cell area, utilization
     - 13,513, 270,904 um\ :sup:`2`, 67.7%
     - 14,479, 283,524 um\ :sup:`2`, 67.9%

The clusters take 5,284 um\ :sup:`2`; the rest of the growth (7,336
um\ :sup:`2`, 602 cells) is repair towards the 0.3 ns margin.

Sign-off
--------

The whole run, with ``--record``, on the layout of commit ``3717267``, took
31 minutes, with the spared slice's run as its level below::

  PASS  ir           3 of 3 items passed, 1316 s
  PASS  lvs          12 of 12 items passed, 1556 s
  SIGNOFF PASS radiometer_backend_125_spares: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Spared top
   * - Setup slack, worst mode and corner
     - 0.161 ns
     - 0.248 ns (capture reset to slice 3's isolation registers)
   * - Setup slack, functional mode
     - 0.161 ns
     - 0.518 ns
   * - Hold slack, worst mode and corner
     - 0.047 ns
     - 0.090 ns (fast corner)
   * - Power in the workload window
     - 224.1 mW
     - 225.4 mW
   * - Static IR drop at peak, VDD, VDD_SW, VSS
     - 0.19%, 0.65%, 0.68%
     - 0.19%, 0.65%, 0.69%, against 1.0%
   * - Cell area, utilization
     - 270,904 um\ :sup:`2`, 67.7%
     - 283,524 um\ :sup:`2`, 67.9%
   * - Spare clusters, cells, area
     - none
     - 26, 364, 5,284 um\ :sup:`2`
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.0%

The capture reset path keeps less than in release 1.2 (0.248 against
0.334 ns of recovery slack) and stays the worst path of the layout; its
buffer chain is still the repair's and not a tree of its own. Hold at the
fast corner reads 0.090 ns, against 0.047 ns in release 1.2, with the tree
built with the 52 spare flip-flops among its sinks.

Not run here
------------

The own checks of the top's layout run on the ECO's layout, which keeps
this one's base layers (runs record *Metal-only ECO of release 1.3*).
