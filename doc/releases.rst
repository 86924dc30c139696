Radiometer back end releases
============================

The back end comes in two lines with the same outlines, pins and supply
taps. The 115 MHz line holds release 1.0 and release 1.1, which adds the
regulator's fault response as an ECO on the routed 1.0 top. The 125 MHz
grade holds release 1.2, both levels laid out anew at 8.000 ns, and release
1.3, which gives the grade's layouts spare cells and makes its change in
metal only. Release 2.0 takes the 115 MHz line to 512 channels on a new
outline, and release 2.1, in progress, lays release 2.0 out again with less
power on the same outline, pins and function. Every release is rebuilt from
the same checkout.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Rebuilt from this checkout by
   * - 1.0
     - ``6a75875``
     - both levels at 115 MHz
     - ``make LEVEL=radiometer_slice finish views``, then
       ``make LEVEL=radiometer_backend finish views``
   * - 1.1
     - ``fdc1b75``
     - the regulator's fault response, as a functional ECO on the routed
       1.0 top (``eco/``)
     - ``make eco`` after the 1.0 levels
   * - 1.2
     - ``f1ce34f``
     - a 125 MHz grade of release 1.1's function, both levels laid out anew
       (``grade/``)
     - ``make grade_top`` (the grade's slice, then its top)
   * - 1.3
     - ``afa63c9``
     - spare cells in both levels of the grade and a metal-only ECO on the
       spared top (``spares/``, ``metal_eco/``)
     - ``make metal_eco`` (the spared levels with ``GRADE=125 SPARES=1``,
       then the ECO)
   * - 2.0
     - ``b52aa65``
     - 512 channels on the 115 MHz line, on a new outline
       (``derivative/``)
     - ``make derivative`` (both levels, whose stages take
       ``CHANNELS=512``)

Each line has its own targets for the hand-off views: ``make views`` for
release 1.0's levels (with ``LEVEL``), ``make eco_views`` for release 1.1's top,
``make grade_views`` for the grade, and ``make spares_views`` and
``make metal_eco_views`` for release 1.3. ``make picture LEVEL=...
[GRADE=125]`` draws a final layout.

``make signoff`` builds the four lines from scratch. Each level's layout,
whole sign-off run and own checks start as soon as what they read is built,
so that whole runs go side by side, at most one top and two slices at once
(``SIGNOFF_TOP_RUNS``, ``SIGNOFF_SLICE_RUNS``, with seven and four threads).
It covers eight configurations (``radiometer_slice``,
``radiometer_backend_eco``, ``radiometer_slice_125``,
``radiometer_backend_125``, ``radiometer_slice_125_spares``,
``radiometer_backend_125_metal_eco``, ``radiometer_slice_512`` and
``radiometer_backend_512``), every own check and own case, and compares the
ten released layouts with their digests. Release 2.1 (``make low_power``,
``CHANNELS=512 LOW_POWER=1`` for the stages) is not yet in it.

Releases 1.0 and 1.1 are built by unchanged RTL, benches, constraints and
layout scripts. The grade reaches the 1.0 layout scripts only through two
settings, ``FLOW_SDC_STEM`` and ``FLOW_GRADE_SETTINGS``, whose defaults leave
1.0 as it was. With them in place, the 1.0 slice, the 1.0 top and the 1.1
ECO were rebuilt and gave final DEFs identical byte for byte to the released
ones (run record *Top of the 125 MHz grade*).

The RTL of release 1.0 is frozen from commit ``1aa177c`` on, with one change
for a failing test (``e89aeff``, finding F2 of *Radiometer back end design
review*). Later releases change it only through patches that ``make``
applies to a copy: ``eco/rtl.patch`` for release 1.1, ``grade/rtl.patch``
for release 1.2, and ``metal_eco/rtl.patch`` on top of the grade's for
release 1.3.

Release 1.1
-----------

Release 1.1 is the ECO on the 1.0 routed top, with its own sign-off
configuration and goals. It gives SIGNOFF PASS, and its views and own checks
pass. The kit's extra DRC rules pass on its GDS, which carries TopMetal2
slits.

Top figures come from the ECO's whole sign-off run with ``--record`` at
commit ``c16bb0d`` (run record *Release 1.1 as an ECO on the routed top*)
and from the project's own checks on the same layout. The slice's come from
its whole run (run record *Slice outline at 52% and wide supply pins*). The
TopMetal2 slits that the GDS gained afterwards (``5393bcf``) change no figure
of the database, and the clean run at ``33a42b8`` reproduced all of them.

.. list-table:: Targets and results, 115 MHz grade (release 1.1)
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Status
   * - Stream rate (``bench_stream_msps``)
     - at least 230 MS/s
     - 230.02 MS/s
     - met
   * - Setup, every mode and corner
     - period 8.695 ns, uncertainty 0.26 ns (``smp_clk``), 1.2 ns
       (``reg_clk``)
     - slice +1.144 ns, top +0.046 ns
     - met
   * - Hold, every mode and corner
     - uncertainty 0.05 ns
     - slice +0.066 ns, top +0.033 ns
     - met
   * - Flat timing across the hierarchy, both corners, four modes
     - no negative slack
     - setup +0.047 ns, hold +0.033 ns
     - met
   * - Slice utilization
     - 52%
     - 51.81%
     - met
   * - Slice outline
     - at most 1,415,000 um2
     - 884.64 x 1,598.94 um, 1,414,486 um2
     - met
   * - Top outline, notch included
     - at most 9,350,000 um2
     - 3,739.68 x 2,493.12 um, 9,323,471 um2
     - met
   * - Static IR, slice
     - 0.6% at peak
     - ``VDD_SW`` 0.066%, ``VSS`` 0.072%
     - met
   * - Static IR, top
     - 1.0% at peak
     - ``VDD`` 0.18%, ``VDD_SW`` 0.60%, ``VSS`` 0.63%
     - met
   * - Static IR, both levels at 1.25 times peak
     - 2%
     - ``VDD_SW`` 0.83%, ``VSS`` 0.87%
     - met
   * - Mutants caught, all / control
     - 85% / 70%
     - slice 96.7% / 90%, top 86.7% / 85%
     - met
   * - ECO cells added / removed / moved
     - at most 1,000 / 150 / 0
     - 904 / 139 / 0
     - met
   * - ECO nets rerouted
     - at most 2,000
     - 1,711
     - met
   * - Clamps closed after ``power_good`` falls
     - within 50 ns
     - by the third ``smp_clk`` edge in the gate-level fault case, and the
       clamp net within one period, so under 34.8 ns
     - met
   * - Every slice output clamped, one enable register
     - 452 clamps
     - 452 clamps, 1 register
     - met
   * - No top cell on ``VDD_SW``
     - none
     - none
     - met
   * - Power cycle on the final netlists, with a fault in the middle of a
       dump
     - no unknown, table kept, exact dumps after the restart
     - passes
     - met
   * - Scan shift through every chain
     - 4 per slice, top by clock
     - 21 chains shift
     - met
   * - TopMetal2 spacing (TM2.bR) and slits (Slt.c.TM2)
     - 5 um beside lines over 5 um wide, no plate over 30 um unslotted
     - 0 pairs, 0 plates
     - met
   * - Timing views against flat timing
     - within 25 ps
     - slice 1.6 ps, top 16.6 ps (both pessimistic)
     - met
   * - DRC and LVS
     - no marker
     - pass at both levels (main deck), top on its slitted GDS
     - met
   * - Kit's extra DRC rules, run once on each level
     - no marker
     - slice pass, top pass with TopMetal2 slits (1.0's grid gave 6
       Slt.c.TM2)
     - met
   * - Sign-off verdict
     - SIGNOFF PASS
     - slice and ECO: PASS
     - met

Release 1.2
-----------

The 125 MHz grade runs release 1.1's function at 8.000 ns with one change.
After a fault or a time-out, ``RELEASE`` waits for 279 cycles of
``power_good`` low (2.232 us), so that the request stays low for at least
the 2.226 us that the regulator needs at both grades (specification, *The
125 MHz grade*). The slice is release 1.0's netlist, laid out anew on its
outline. The top is a new layout on release 1.1's outline, pins, notch and
taps, with its six south supply buses split into straps that need no slits.

The grade's sources are a patch on release 1.1 (``grade/rtl.patch``), and
its bench patch (``grade/tb.patch``) adds timed register access at any
``reg_clk`` phase 1 ns from both ``smp_clk`` edges, ``reg_clk`` periods that
are not a multiple of 8 ns, the 279-cycle wait and a 2.226 us latching
regulator, and the period as an argument of every own bench. The reference
model has a case for the grade, and the half-period budgets of the grade's
constraints follow its period. The design review's findings G1 to G4 each
have their test or run (*Radiometer back end design review*, *Release 1.2
reading*).

The sign-off command gives SIGNOFF PASS for ``radiometer_slice_125`` and
``radiometer_backend_125``, and every own check passes on the grade's
layouts. The kit's extra DRC rules with the main deck pass on the grade's
slice and on its top GDS, which has no slits (run record *The kit's extra
DRC rules on both levels*). At the time of release 1.2, ``make signoff``
built five layouts. From a clean checkout of commit ``c2e43a1`` it built
them all (identical to the working build's), gave SIGNOFF PASS for
``radiometer_slice``, ``radiometer_backend_eco``, ``radiometer_slice_125``
and ``radiometer_backend_125`` with every recorded figure reproduced, passed
every own check on both top layouts and both slices, and took 145 minutes
(run record *make signoff from a clean checkout*, *Release 1.2*). CI then
ran two groups, the 115 MHz releases and the grade. On a clean clone at
commit ``c2e43a1`` with an empty HOME it passed all 27 checks (15 and 12) in
21 minutes beside that ``make signoff``, and at commit ``8845713``, alone on
the machine, in 15 minutes.

Slice figures come from its whole sign-off run with ``--record`` on the
configuration of commit ``e1d392c`` (run record *Slice of the 125 MHz
grade*). Top figures come from its whole run with ``--record`` on the
sources of commit ``bb3658d`` and the layout of ``e1d392c`` (run record *Top
of the 125 MHz grade*), and from ``make grade_checks`` and
``make grade_slice_checks`` on the same layouts at commit ``c2e43a1``.

.. list-table:: Targets and results, 125 MHz grade
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Status
   * - Stream rate (``bench_stream_msps``)
     - at least 250 MS/s
     - 250 MS/s, both levels
     - met
   * - Setup, every mode and corner
     - period 8.000 ns, uncertainty 0.26 ns (``smp_clk``), 1.2 ns
       (``reg_clk``)
     - slice +0.851 ns, top +0.006 ns
     - met
   * - Hold, every mode and corner
     - uncertainty 0.05 ns
     - slice +0.052 ns, top +0.086 ns
     - met
   * - Flat timing across the hierarchy, both corners, four modes
     - no negative slack
     - setup +0.015 ns, hold +0.052 ns
     - met
   * - Slice utilization on the 1.0 core of 421 rows
     - 52%
     - 51.5%, 421 rows, outline and pins of release 1.1
     - met
   * - Slice outline
     - at most 1,415,000 um2
     - 884.64 x 1,598.94 um, 1,414,486 um2
     - met
   * - Top outline, notch included
     - at most 9,350,000 um2
     - 3,739.68 x 2,493.12 um, 9,323,471 um2
     - met
   * - Abstracts against release 1.1's
     - outline, pins and pin positions kept
     - equal at both levels but for antenna figures
     - met
   * - Static IR, slice
     - 0.6% at peak
     - ``VDD_SW`` 0.084%, ``VSS`` 0.063%
     - met
   * - Static IR, top
     - 1.0% at peak
     - ``VDD`` 0.18%, ``VDD_SW`` 0.65%, ``VSS`` 0.68%
     - met
   * - Static IR, both levels at 1.25 times peak
     - 2%
     - ``VDD_SW`` 0.92%, ``VSS`` 0.94%
     - met
   * - Power in the workload window
     - (no limit)
     - slice 49.4 mW, top 224.3 mW
     - recorded
   * - Mutants caught, all / control
     - 85% / 70%
     - slice 96.7% / 90%, top 86.7% / 85%
     - met
   * - Every slice output clamped, one enable register
     - 452 clamps
     - 452 clamps, 1 register
     - met
   * - No top cell on ``VDD_SW``
     - none
     - none
     - met
   * - Wait after a fault
     - at least 2.226 us
     - 279 cycles, 2.232 us (the bench's latching regulator needs 2.226 us
       and restarts)
     - met
   * - Top bench at 8.000 ns
     - every run passes
     - 12 runs and 5 fault runs, on the RTL and on the final netlists
     - met
   * - Power cycle on the final netlists, with and without a fault
     - no unknown, table kept, exact dumps after the restart
     - passes
     - met
   * - Scan shift through every chain
     - 4 per slice, top by clock
     - 21 chains shift
     - met
   * - TopMetal2 spacing (TM2.bR), coverage
     - 5 um beside lines over 5 um wide, 25 to 70%
     - 0 pairs, 57.0%
     - met
   * - Timing views against flat timing
     - within 25 ps
     - slice 0.7 ps, top 9.8 ps
     - met
   * - DRC and LVS
     - no marker
     - pass at both levels
     - met
   * - Kit's extra DRC rules, run once on each level with the main deck
     - no marker, no slits
     - slice pass, top pass (its GDS has no slits)
     - met
   * - Sign-off verdict
     - SIGNOFF PASS
     - ``radiometer_slice_125`` and ``radiometer_backend_125``: PASS
     - met

Release 1.3
-----------

Release 1.3 adds spare cells to both levels of the 125 MHz grade and a
metal-only ECO on the spared top (specification, *Release 1.3*).

The ECO keeps the spared top's base layers and clock tree. Every own check
passes on its layout, among them the clamp trip runs of findings M1 and M3
(*Radiometer back end design review*), and the kit's extra DRC rules ran on
its top at ``5422f4e``. From a clean checkout of ``55cc9d8``, ``make
signoff`` built all eight layouts of the three lines, identical byte for
byte to the signed-off ones. It gave SIGNOFF PASS with every recorded figure
reproduced for all six configurations and passed every own check and own
case, in 177 minutes (run record *make signoff from a clean checkout*,
*Release 1.3*).

Figures come from the whole runs with ``--record`` of the spared slice on
the layout of commit ``d55e6c4`` (run record *Slice of release 1.3 with
spare cells*), the spared top on the layout of ``3717267`` (run record
*Top of release 1.3 with spare cells*) and the metal-only ECO on the layout
of ``8018ab7`` (run record *Metal-only ECO of release 1.3*), and from ``make
spares_slice_checks`` and ``make metal_eco_checks`` on the same layouts at
``55cc9d8``. Top figures are the ECO's. The five earlier layouts, rebuilt
with release 1.3's changes to the shared scripts in place, gave final DEFs
identical byte for byte to the released ones.

.. list-table:: Targets and results, 125 MHz grade with spares (release 1.3)
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Status
   * - Stream rate (``bench_stream_msps``)
     - at least 250 MS/s
     - 250 MS/s, both levels
     - met
   * - Setup, every mode and corner
     - period 8.000 ns, uncertainty 0.26 ns (``smp_clk``), 1.2 ns
       (``reg_clk``)
     - slice +0.753 ns, top +0.470 ns (ECO; spared top +0.469 ns)
     - met
   * - Hold, every mode and corner
     - uncertainty 0.05 ns
     - slice +0.014 ns, top +0.051 ns
     - met
   * - Flat timing across the hierarchy, both corners, four modes
     - no negative slack
     - setup +0.077 ns, hold +0.015 ns
     - met
   * - Slice utilization on the 1.0 core of 421 rows
     - 52%
     - 51.85%, 421 rows, outline and pins of release 1.2
     - met
   * - Slice outline
     - at most 1,415,000 um2
     - 884.64 x 1,598.94 um, 1,414,486 um2
     - met
   * - Top outline, notch included
     - at most 9,350,000 um2
     - 3,739.68 x 2,493.12 um, 9,323,471 um2
     - met
   * - Abstracts against release 1.2's
     - outline, pins and pin positions kept
     - equal at both levels but for antenna figures
     - met
   * - Static IR, slice
     - 0.6% at peak
     - VDD_SW 0.078%, VSS 0.062%
     - met
   * - Static IR, top
     - 1.0% at peak
     - VDD 0.19%, VDD_SW 0.65%, VSS 0.69%
     - met
   * - Static IR, both levels at 1.25 times peak
     - 2%
     - VDD_SW 0.92%, VSS 0.94% (0.732% and 0.750% at peak, against 1.6%)
     - met
   * - Power in the workload window
     - (no limit)
     - slice 49.6 mW, top 225.4 mW
     - recorded
   * - Mutants caught, all / control
     - 85% / 70%
     - slice 96.7% / 90%, top 90% / 85%
     - met
   * - Every slice output clamped, one enable register
     - 452 clamps
     - 452 clamps, 1 register
     - met
   * - No top cell on ``VDD_SW``
     - none
     - none
     - met
   * - Wait after a fault
     - at least 2.226 us
     - 279 cycles, 2.232 us, as release 1.2
     - met
   * - Top bench at 8.000 ns
     - every run passes
     - 12 runs and 5 fault runs, on the RTL and on the final netlists
     - met
   * - Power cycle on the final netlists, with and without a fault
     - no unknown, table kept, exact dumps after the restart
     - passes
     - met
   * - Scan shift through every chain
     - 4 per slice, top by clock
     - 21 chains shift; the spare flip-flops are in none
     - met
   * - TopMetal2 spacing (TM2.bR), coverage
     - 5 um beside lines over 5 um wide, 25 to 70%
     - 0 pairs; the grid is release 1.2's
     - met
   * - Timing views against flat timing
     - within 25 ps
     - slice 0.7 ps, top 8.8 ps
     - met
   * - DRC and LVS
     - no marker
     - pass at both levels
     - met
   * - Kit's extra DRC rules, run once on each level with the main deck
     - no marker, no slits
     - slice pass in its whole run; the ECO's top GDS passes, no slits
     - met
   * - Spare clusters, slice / top
     - at least 12 / 24
     - 18 / 26
     - met
   * - Spare area, slice / top
     - (no limit)
     - 3,658 / 5,284 um2
     - recorded
   * - ECO cells added / removed / moved / resized
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - met
   * - ECO nets rerouted
     - at most 50
     - 29
     - met
   * - Clamps closed after ``power_good`` falls in test mode
     - within 50 ns
     - every clamp enable low at the pin's fall in the zero-delay runs, in shift with the clock stopped and in capture; pin to the clamp register's reset 6.33 ns inside its 8.0 ns bound
     - met, delays after the reset pin not timed
   * - Sign-off verdict
     - SIGNOFF PASS
     - ``radiometer_slice_125_spares``, ``radiometer_backend_125_spares`` and ``radiometer_backend_125_metal_eco``: PASS
     - met

Release 2.0
-----------

Release 2.0 is the 512-channel derivative of the 115 MHz line (specification,
*Release 2.0*), with release 1.3's function, every per-channel memory twice
as deep, a new outline and spare cells at both levels. Its RTL is frozen at
``f95ba9b`` (*Radiometer back end verification*, *Benches of release 2.0*).
Both levels were laid out from the first synthesis on the new outline and
give SIGNOFF PASS in whole runs, and every own check of both levels passes.
Flat timing across the hierarchy passes because the top's clock tree brings
the slices' clocks level with its own registers. The eight released layouts
of the 1.x lines rebuild identical after release 2.0's script changes (run
record *Rebuild of the released layouts after release 2.0's script
changes*), and ``make released_layouts`` compares them with the digests
recorded at their releases.

Release 2.0 is signed off at commit ``b52aa65``. From a clean checkout of
that commit, ``make signoff`` built all ten layouts of the four lines, gave
SIGNOFF PASS on all eight configurations with every recorded figure
reproduced, passed every own check and own case, and found the ten layouts
equal to their digests, in 247 minutes (run record *make signoff from a
clean checkout*, *Release 2.0*). Both derivative levels meet their outline
goals on die area (slice 1,961,512 um2 against at most 1,962,000, top
12,427,780 um2 against at most 12,460,000), and the kit's extra DRC rules
passed on both (run record *The kit's extra DRC rules on both levels*,
*Release 2.0*). The dump collector's stage 0 mutant survives the fault
bench's ``dump_reset`` run, and a trace shows that no port can see it
(*Radiometer back end verification*, *Misses and weaknesses of release
2.0*).

``make ci`` runs five groups of checks side by side: the 115 MHz line,
release 1.2, release 1.3, release 2.0, and release 2.0's top bench, coverage
and mutants in a group of their own. The newest line runs coverage and
mutants at both levels, and the older lines keep their bench runs. On a
clean clone at commit ``ca2c178`` with an empty HOME it passed all 50 checks
(15, 11, 13, 10 and 1) in 19 minutes, and at ``b52aa65``, beside the clean
``make signoff``, in 21 minutes.

Figures come from the clean ``make signoff`` at ``b52aa65``, which
reproduced the whole runs with ``--record`` on the outline goals (run
records *Slice of release 2.0* and *Top of release 2.0*, *Whole run on the
outline goal*), and from its own checks of both levels, flat timing and the
IR at 1.25 times peak among them. The layouts are those of ``b813b55``
(slice) and ``251effa`` (top, with the slices' clocks balanced).

.. list-table:: Targets and results, 512 channels at 115 MHz (release 2.0)
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Status
   * - Stream rate (``bench_stream_msps``)
     - at least 230 MS/s
     - 230.02 MS/s, both levels
     - met
   * - Setup, every mode and corner
     - period 8.695 ns, uncertainty 0.26 ns (``smp_clk``), 1.2 ns
       (``reg_clk``)
     - slice +0.636 ns, top +0.234 ns
     - met
   * - Hold, every mode and corner
     - uncertainty 0.05 ns
     - slice +0.038 ns, top +0.067 ns
     - met
   * - Flat timing across the hierarchy, both corners, four modes
     - no negative slack
     - setup +0.002 ns, hold +0.057 ns
     - met
   * - Slice utilization
     - 52%
     - 51.8% of 502 rows
     - met
   * - Slice outline
     - at most 1,962,000 um2 (bounding box)
     - 1,029.60 x 1,905.12 um, 1,961,512 um2
     - met
   * - Top outline, notch included
     - at most 12,460,000 um2 (bounding box)
     - 4,317.60 x 2,878.40 um, 12,427,780 um2; 223.44 um under the notch
       (at least 150)
     - met
   * - Static IR, slice
     - 0.6% at peak
     - VDD_SW 0.081%, VSS 0.056%
     - met
   * - Static IR, top
     - 1.0% at peak
     - VDD 0.17%, VDD_SW 0.72%, VSS 0.74%
     - met
   * - Static IR, both levels at 1.25 times peak
     - 2%
     - VDD_SW 0.99%, VSS 0.99% (0.796% and 0.794% at peak, against 1.6%)
     - met
   * - Power in the workload window
     - (no limit)
     - slice 52.4 mW, top 236.9 mW
     - recorded
   * - Mutants caught, all / control
     - 85% / 70%
     - slice 96.7% / 95%, top 90% / 85% (86.7% in the first recorded
       run, where the command kept the collector stage mutant)
     - met
   * - Every slice output clamped, one enable register
     - one clamp for each output of the slice's abstract
     - 114 x 4 = 456 clamps, 1 register
     - met
   * - No top cell on ``VDD_SW``
     - none
     - none
     - met
   * - Wait after a fault
     - at least 2.226 us
     - 256 cycles, 2.226 us, as release 1.1
     - met
   * - Top bench and fault runs
     - every run passes
     - 12 runs and 6 fault runs (``dump_reset`` among them) on the RTL, the
       6 fault runs on the final netlists
     - met
   * - Power cycle on the final netlists, with and without a fault
     - no unknown, table kept, exact dumps after the restart
     - passes, against the model's 512-channel case
     - met
   * - Scan shift through every chain
     - 4 per slice, top by clock
     - 21 chains shift; the spare flip-flops are in none
     - met
   * - TopMetal2 spacing (TM2.bR)
     - 5 um beside lines over 5 um wide
     - 0 pairs in 186 shapes
     - met
   * - Timing views against flat timing of each level
     - within 25 ps
     - slice 1.3 ps, top 12.8 ps
     - met
   * - DRC and LVS
     - no marker
     - pass at both levels, the kit's extra rules included
     - met
   * - Spare clusters, slice / top
     - at least 12 / 24
     - 20 / 27
     - met
   * - Clamps closed after ``power_good`` falls in test mode
     - within 50 ns
     - the four clamp trip runs pass on the final netlists; pin to the
       clamp register's reset 1.93 ns in capture, inside the 8.695 ns bound
     - met, delays after the reset pin not timed
   * - Sign-off verdict
     - SIGNOFF PASS at every level from one ``make signoff``
     - ``radiometer_slice_512`` and ``radiometer_backend_512``: PASS in
       the clean ``make signoff`` at ``b52aa65``, with the six 1.x
       configurations
     - met

Open items and known limits
---------------------------

None of these is a sign-off item.

* Every line's top was laid out again for the repairs of the held request
  and the table reset (run record of that name), and each passed its whole
  run with ``--record``. A clean ``make signoff``, the kit's extra DRC rules
  and the measurement configurations were not run on these layouts. Their
  thinnest margins are release 2.0's flat setup (+0.006 ns) and release
  1.3's flat hold (+0.015 ns) and release 2.1's flat setup (+0.023 ns).
* Release 2.1, in progress: the top's timing views read up to 29.7 ps less
  slack than flat timing at the ``scan_out`` ports that pass a slice (slow
  setup, ``scan_out[15]``), over the 25 ps that the own check allows (run
  records *Top of release 2.1* and *Repairs of the held request and the
  table reset*). Its power
  goals are in the physical plan and not yet in the limits, and its skipped
  accesses save power only in blanked pairs, which no sign-off figure
  counts (test plan, *Misses and weaknesses of release 2.1*).

* The capture-mode reset to slice 3's isolation registers is buffered by the
  flow's repair in capture mode, along the slices' north edge, and not by a
  tree of its own. On the 125 MHz top of the repairs of the drain, the
  collector, commands and the register port the worst capture recovery at
  sign-off was +0.006 ns (run record of that name); on the top of the
  held-request and table-reset repairs the top's worst setup is +0.585 ns.
* The grade's slice gives its scan outputs 0.3 to 0.9 ns later than release
  1.0's slice did, so the top's scan-out paths keep +0.54 ns where the
  physical plan expected +0.61 ns (*Radiometer back end physical plan*,
  *The 125 MHz grade*).
* The fault runs are a second bench because the bench holds twelve runs at
  most, and a release run would count only the twelve. The grade has five
  fault runs, one of them at ``reg_clk`` 40.0 ns.
* The physical plan expected 250 to 450 added cells in release 1.1's ECO
  (*Radiometer back end physical plan*, *Release 1.1 on the routed top*),
  and it adds 917 on the 1.0 top of the held-request and table-reset
  repairs (run record of that name).
* The 1.0 top's GDS kept six Slt.c.TM2 markers of the extra rules, and
  ``signoff/pending`` lists them for that configuration; its extra rules
  were not run on the repaired 1.0 top. Release 1.1's GDS passes with its GDS-only slits, which the
  database, DEF and IR run do not see. The grade needs none.
* The kit's density rules were run on no level. Chip integration must run
  them on the filled chip (*Radiometer back end hand-off*, *Physical checks
  at the chip*).
* Three mutants survive in the slice and six in the top at both grades, and
  the test plan explains each (*Radiometer back end verification*, *Misses
  and weaknesses*).
* In releases 1.0 to 1.2 the clamps hold while ``test_mode`` is high, so a
  regulator trip during a scan test is not clamped (specification, *Test
  modes*). Release 1.3 removes this limit (specification, *Release 1.3*).
* Release 1.3's test-mode clamp clear is timed from the ``power_good`` pin
  to the clamp register's reset pin; the reset-to-output delay and the
  clamp net are not timed from the pin (*Radiometer back end
  verification*, *Benches of release 1.3*).
* The spared slice's hold margin is 0.014 ns, into a 256x32 macro's data
  pins at the fast corner, the thinnest of all layouts (run record *Slice
  of release 1.3 with spare cells*).
* The capture reset to slice 3's isolation registers keeps 0.246 ns of
  recovery slack in release 1.3's top, less than in release 1.2, and is
  still buffered by the flow's repair.
* The top's IR run draws each slice's current at the centre of each of its
  supply pins and ties those centres together, while the slice's own run
  feeds every pin as an ideal source. Differences in voltage between one
  slice's pins are therefore counted at neither level (run record *Top grid,
  first IR estimate*).
