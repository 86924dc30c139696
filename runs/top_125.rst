Top of the 125 MHz grade
========================

The grade's top is a new layout, not an ECO: the grade's sources (release
1.1's RTL with the 279-cycle wait after a fault) are synthesized with the
grade's constraints at 8.000 ns and placed and routed by the 1.0 top flow on
the grade's slice views. The outline, pins, pin order, notch and TopMetal2
taps are release 1.1's, since the floorplan stage derives them from the same
settings and the slice's unchanged outline. The grade's settings file changes
one thing, the south supply buses (below); the constraints come in through
``FLOW_SDC_STEM``.

Synthesis gives 9,323 cells with 2,676 registers (release 1.1: 9,353 and
2,675) and meets 8.000 ns by its own estimate with 0.11 ns to spare.

Runs
----

First run
  Placement read -0.707 ns (a slice's scan output through its clamp to a
  top scan port) and -2.87 ns on the capture reset, with the clock still
  ideal. The clock tree and the repair of both modes closed the capture
  path (+0.47 ns) and left the scan outputs at -0.025 ns by the placement
  estimate; after global routing and repair they read +0.50 ns. The
  router ended with 252 violations, all cut spacing and cut shorts of
  ``VSS`` on TopVia2, at the one slice strap of each ``VSS`` bus that lies
  under its tap stub.

South buses
  Release 1.1's buses are one 42.24 um plate each, which the kit's extra
  rules flag (Slt.c.TM2) and release 1.1 slit in the GDS only. The grade
  draws each as two straps of 18.12 um, 6 um apart (``south_bus_straps`` in
  the grid script, 1 by default), and lands each slice strap beneath on each
  of them. Under the 30 um tap stub, though, the grid generator already lands
  the slice strap over the stub's whole height; in release 1.1 our own array
  there covered the same height and so coincided with the generator's, cut
  for cut. Split in two, it no longer did. Under the stub the grid script now
  keeps the single landing, which leaves release 1.0's grid unchanged, and
  the router ends with 0 violations.

Stage inputs
  The fix above did not start the floorplan again at first: the stage stamps
  counted each stage's own script, the settings and the common scripts, but
  not the grid and timing set-up files that the stages source. They count
  now. With that change and the grade's settings in the 1.0 scripts, the
  1.0 slice, the 1.0 top and the 1.1 ECO were rebuilt and gave final DEFs
  identical byte for byte to the ones before.

Watched paths by stage
----------------------

Worst setup slack at the slow corner, from ``scripts/top_paths.tcl`` (the
functional mode unless marked capture; placement and clock tree with
estimated wires, global route with its estimate, final with the finishing
stage's extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Clamp register D
     - Clamp register to collector and reload
     - ``smp_rst_n`` to slice 3's isolation registers (capture)
     - Slice scan outputs to top ports (capture)
   * - Placement
     - 1.741
     - 2.553
     - -2.871
     - -0.253
   * - Clock tree and repair
     - 1.586
     - 2.188
     - 0.473
     - -0.017
   * - Global route and repair
     - 2.423
     - 2.193
     - 0.653
     - 0.496
   * - Final
     - 2.306
     - 2.485
     - 0.561
     - 0.541

The plan expected -0.31 ns on the clamp register's new fan-out in the ECO's
placement and -0.14 ns on the capture reset. In the new layout the collector
abort and the reload are placed with their cones and keep 2.5 ns. The
capture reset runs from the bypass multiplexer (474, 2060) east through
three ``sg13g2_buf_16`` and a ``sg13g2_buf_8`` north of the channel, down
to the slices' north edge at x 1,940 and then along that edge at y 1,671 to
slice 3's clamp strip, thirteen buffers in all. The capture-mode repair that
the 1.0 flow already runs built this chain; no tree was scripted for it,
because the chain lies where the plan wanted it and meets the period. The
worst capture recovery at sign-off is 0.334 ns, from ``smp_rst_n`` to the
stream formatter's skid register in the west leg.

The scan outputs of slices 2 and 3 cross 2.5 to 3.2 mm to the west edge.
Slice 3's passes its clamp, six inverters and the port buffer, 2.35 ns after
the slice's pin at the clock tree stage. The grade's slice gives its scan outputs
0.3 to 0.9 ns later than release 1.0's slice did, since the slice's budget
of half a period leaves its repair nothing to do there. The final layout
keeps +0.54 ns by the flow's extraction, so the slice's budget was left as
it is.

Sign-off
--------

The whole run, with ``--record``, on commit ``bb3658d``'s sources and the
layout built at ``e1d392c`` (the later commits change no layout input), took
39 minutes::

  PASS  slack        90 of 90 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
        build/signoff/radiometer_slice_125/report.json says PASS
  SIGNOFF PASS radiometer_backend_125: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO, 8.695 ns)
     - Grade (8.000 ns)
   * - Setup slack, worst mode and corner
     - +0.212 ns (capture recovery)
     - +0.161 ns (functional, stream formatter tag to queue)
   * - Capture recovery, slow corner
     - +0.212 ns
     - +0.334 ns
   * - Hold slack, worst mode and corner
     - +0.089 ns
     - +0.047 ns (readout buffer write data into its macro, fast corner)
   * - Power in the workload window
     - 207.1 mW
     - 224.1 mW (209.5 mW in the macros, slices included)
   * - Static IR drop, VDD / VDD_SW / VSS
     - 0.17% / 0.60% / 0.63%
     - 0.19% / 0.65% / 0.68%
   * - Placed cells, cell area
     - 14,191, 277,621 um\ :sup:`2`
     - 13,513, 270,904 um\ :sup:`2`
   * - Stream rate of the workload run
     - 230.02 MS/s
     - 250 MS/s
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.0%

The VSS drop rose from 0.63% to 0.68%, near the plan's 0.70%: the split
buses carry the same current in 12% less TopMetal2 width. The surviving
mutants are the six of release 1.1's draw, each explained in the test plan.

Own checks
----------

``make grade_checks`` on this layout: see the README's table and the
hand-off notes for the figures. It runs the clamp check (452 clamps, one
register), TopMetal2 spacing and coverage (57.0% of the die), the top's
supplies, the four-state reset, BIST with planted faults, scan shift through
all 21 chains, the five fault runs on the RTL and on the final netlists of
both levels, the power cycle with and without a fault, the fault counters,
flat timing at both corners in all four modes, the views and their abstract
against release 1.1's, the timing views against flat timing and the IR maps
at 1.25 times the grade's peak.

Extra DRC rules
---------------

The kit's extra rules ran once, with the main deck, on this GDS
(``signoff/radiometer_backend_125_extra_rules.toml``, ``--only drc``).

Left out
--------

Density rules were not run, as on the released levels. A dry run of ``make
signoff`` during this work started the sign-off command on the 1.0 slice and
the ECO, which emptied their working folders before it was stopped; both
are rebuilt by the next ``make signoff``.
