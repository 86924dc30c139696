Slice of the 125 MHz grade
==========================

The grade's slice is the 1.0 slice netlist (12,746 cells, synthesized with
the 1.0 settings at 8.695 ns) laid out anew with the grade's constraints at
8.000 ns. The netlist is the 1.0 one on purpose: a synthesis at 8.000 ns
restructures the correction multipliers, and the rows are sized from the
synthesized area, so a slightly larger netlist would add a row and leave the
1.0 outline (design review, G2). With the same netlist the floorplan stage
gives the same 421 rows, outline, macro strips and pins, and only the
placement, clock tree, repair and routing see the shorter period.

The flow is the 1.0 slice flow. The grade reaches it through two settings,
``FLOW_SDC_STEM`` (the grade's constraints) and ``FLOW_GRADE_SETTINGS`` (an
empty settings file for the slice), whose defaults leave 1.0 unchanged.
With those changes in the scripts, the 1.0 slice, the 1.0 top and the 1.1
ECO were rebuilt and gave final DEFs identical byte for byte to the ones
before the change.

Watched paths by stage
----------------------

Worst setup slack at the slow corner, from ``scripts/slice_paths.tcl`` on each
stage's database (placement and clock tree with estimated wires, routing with
the global routes, the final stage with its extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Correction multipliers (ns)
     - ``slice_reset`` input (ns)
     - 512x32 read (ns)
   * - Placement
     - -0.383
     - 0.835
     - 1.003
   * - Clock tree and repair
     - 0.885
     - 1.114
     - 0.820
   * - Global route and repair
     - 0.965
     - 1.205
     - 0.835
   * - Final
     - 0.885
     - 1.368
     - 0.839
   * - Release 1.0 final, at 8.695 ns
     - 1.297
     - 1.276
     - 1.425

At placement the clock is still ideal and the macros' 0.5 ns lead is only
announced, so the multiplier paths (from the sequencer's channel register
into the correction) read short; the tree and the first repair close them.
None of the three needed a change of the next run: the plan expected about
+0.48, +0.80 and +0.9 ns, and the 512x32 read ends nearest at +0.84 ns, as
the macro's 6.70 ns access leaves little for the flop beside it. The read
flops already stand beside the macro's outputs.

Sizing and recovery
-------------------

The repair after the clock tree resized 1,313 cells (778 up, 535 down) and
added 322 buffers, where release 1.0's resized 720 (368 up, 352 down). The
cells it made smaller are on paths with slack and pay for the larger ones
on the multipliers and the read path. Counted between the placed and the
final layout, 370 cells grew by 1,660 um\ :sup:`2` and 264 shrank by
1,484 um\ :sup:`2`, 176 um\ :sup:`2` net. Both happen in every band:

.. list-table::
   :header-rows: 1

   * - Band
     - Grown (cells, um\ :sup:`2`)
     - Shrunk (cells, um\ :sup:`2`)
   * - South band, y under 300 um
     - 97, +615
     - 53, -430
   * - Accumulation band, 300 to 1,000 um
     - 151, +503
     - 125, -570
   * - North band, above 1,000 um
     - 122, +543
     - 86, -484

Hold repair needed fewer buffers at the shorter period (182 against 259). The routed cell area
is 278,088 um\ :sup:`2` against release 1.0's 282,014, so utilization is
51.5% of the 1.0 core (52% allowed).

Sign-off
--------

The whole run, with ``--record``, on the layout and configuration of commit
``e1d392c``, took 22 minutes::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS radiometer_slice_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 slice (8.695 ns)
     - Grade slice (8.000 ns)
   * - Setup slack, worst mode and corner
     - 1.144 ns
     - 0.851 ns (multipliers)
   * - Hold slack, worst mode and corner
     - 0.066 ns
     - 0.052 ns (BIST write data into a 256x32 macro, fast corner)
   * - Power in the workload window
     - 45.7 mW
     - 49.4 mW
   * - Static IR drop, worst rail
     - 0.068%
     - 0.084% (VDD_SW), against 0.6%
   * - Cell area, utilization
     - 282,014 um\ :sup:`2`, 51.8%
     - 278,088 um\ :sup:`2`, 51.5%
   * - Die
     - 1,414,490 um\ :sup:`2`
     - 1,414,490 um\ :sup:`2` (the same outline)
   * - Stream rate of the workload run
     - 230.02 MS/s
     - 250 MS/s
   * - Mutants caught, all and control
     - see its record
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - see its record
     - 98.5%, 96.5%

The surviving mutants are a reset constant of the cross product's read
enable, a stuck top bit of the pair counter, and a BIST compare term. They
stay listed as misses of the slice bench, which has no short run that
reaches them.

Own checks on the layout
------------------------

``make grade_slice_checks``: the floorplan check, with the 1.0 slice's final
layout as the outline to keep (36 passed: 421 rows, the same die and every
pin at its place), scan shift through the four chains at the grade's period,
and the timing views within 25 ps of flat timing at all three corners.

Left out
--------

The kit's extra DRC rules ran once on the grade slice's GDS with the main
deck and passed (runs record *The kit's extra DRC rules on both levels*).
Density rules were not run.
