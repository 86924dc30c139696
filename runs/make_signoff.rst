make signoff from a clean checkout
==================================

We ran ``make signoff`` in a fresh clone of the repository at commit
``eddc59a``, with an empty build folder, an empty HOME and eight threads. It
rebuilt both levels from the RTL, ran the sign-off command on the slice and
then on the top, and then the project's own checks. It took 65 minutes and
ended with status 0::

  SIGNOFF PASS radiometer_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS radiometer_backend: 30 passed; not applicable: lock, frozen, rebuilt, faults
  PASS  record       18 of 18 items passed (slice)
  PASS  record       19 of 19 items passed (top)
  check_floorplan radiometer_slice: 33 passed, 0 failed
  CLAMPS PASS
    TopMetal2 covers 57.2% of the die, against 25 to 70%
  TM2 SPACING PASS: 160 TopMetal2 shapes, 0 pairs closer than 5.0 um over more than 50.0 um
  TOP SUPPLY PASS: 156035 top instances on VDD and VSS, 4 slices on VDD_SW and VSS; 312082 supply pins, 0 faults
  XCHECK PASS
  scan_shift: PASS (slice and top)
  power_cycle: PASS
  flat_timing slow func: PASS, setup 0.462 ns (across a slice boundary 0.462 ns), hold 0.254 ns (across a slice boundary 0.409 ns)
  flat_timing fast func: PASS, setup 2.620 ns (across a slice boundary 2.620 ns), hold 0.064 ns (across a slice boundary 0.110 ns)
  compare_view_timing: radiometer_slice PASS, tolerance 25 ps
  compare_view_timing: radiometer_backend PASS, tolerance 25 ps
  both levels          VDD_SW               0.664%  1.60%
  at 1.25 times peak   VDD_SW               0.829%  2.00%
  both levels          VSS                  0.699%  1.60%
  at 1.25 times peak   VSS                  0.873%  2.00%
  ir_maps: 5 maps, 0 failed

The rebuilt layouts reproduced the recorded figures of both levels (the
record check compares them within 2%), and the flat timing and IR figures
equal those of the working build, so the flow repeats from committed files.
All 21 own checks failed on their bad inputs in ``make own_cases``. The lock
check was not applicable in the clone, which has no locked limits beside it;
in the working checkout it passes.

Release runs
------------

``signoff run --release`` on both levels, in the working checkout on the same
layouts, gave::

  SIGNOFF PASS radiometer_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS radiometer_backend: 31 passed; not applicable: frozen, rebuilt, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release leaves out the kit's extra DRC rules at both levels, since each
has over 10,000 cells, and neither run checks density. The slice has no
hardened block below it, so ``levels`` has nothing to judge there, and the
project lists no planted faults or rebuilt views.

CI on another fresh clone with an empty HOME (``.ci/run``, four threads)
gave ``ci: 9 passed, 0 failed`` in 15 minutes.

The own bench with planted BIST faults (``make bist_fault``) joined
``make signoff`` after this run. In the same clone, brought to the commit that
adds it, it gave ``BIST_FAULT PASS``, and ``make own_cases`` in the working
checkout showed all 22 own checks failing on their bad inputs, the new
``bist_fault_none`` among them.

Release 1.1
-----------

``make signoff`` now rebuilds the slice, the 1.0 top and the ECO, runs the
sign-off command on the slice and on the ECO's configuration, and then the
own checks on the ECO's layout (``make eco_checks``) and ``make own_cases``.
We ran it in a fresh clone at commit ``0e871f9`` beside the working checkout,
with an empty build folder, an empty HOME and eight threads. It took 85
minutes. The lock check compared the locked limits, which lie beside this
clone::

  SIGNOFF PASS radiometer_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  slits: PASS, 216 slits in 6 plates, 9.4% of their area; wrote build/radiometer_backend_eco/6_final.gds
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_eco: 32 passed; not applicable: rebuilt, faults
  CLAMPS PASS
  TOP SUPPLY PASS: 156237 top instances on VDD and VSS, 4 slices on VDD_SW and VSS; 312486 supply pins, 0 faults
  flat_timing fast func: PASS, setup 2.617 ns (across a slice boundary 2.617 ns), hold 0.059 ns (across a slice boundary 0.113 ns)
  eco_abstract: PASS, the abstract equals release 1.0's
  at 1.25 times peak   VSS                  0.874%  2.00%

The ECO's stages repeated the working build exactly: the same counts at
every step, the same 131 removed cells and the same final timing. All 14
own checks on the ECO's layout passed. The run still ended with status 2,
because two of the 26 own cases failed for another reason than their own::

  flat_timing_spef: failed for another reason, see build/own_cases/flat_timing_spef.log
  flat_timing: FAIL, build/signoff/radiometer_backend/layout/final.v is missing

Both cases read the 1.0 top's sign-off run, which ``make signoff`` no
longer makes. They now read release 1.1's run (commit ``33a42b8``), and fail
there as they must. The 1.0 top bench on the patched RTL
(``make bench_1_0_on_eco``) joined the ECO's checks after this clone was
made.

We then ran ``make signoff`` again in a second fresh clone at commit
``33a42b8``, the same way. It took 74 minutes and ended with status 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_eco: 32 passed; not applicable: rebuilt, faults
  slits: 0 TopMetal2 plates hold a 30 um square without slits
  flat_timing slow capture: PASS, setup 0.299 ns (across a slice boundary 0.554 ns), hold 0.245 ns (across a slice boundary 0.412 ns)
  flat_timing fast func: PASS, setup 2.617 ns (across a slice boundary 2.617 ns), hold 0.059 ns (across a slice boundary 0.113 ns)
  compare_view_timing: radiometer_backend PASS, tolerance 25 ps
  at 1.25 times peak   VDD_SW               0.829%  2.00%
  at 1.25 times peak   VSS                  0.874%  2.00%

All 15 own checks on the ECO's layout passed, the 1.0 top bench on the
patched RTL among them, and all 26 own cases failed on their bad inputs for
their own reasons. The record check reproduced both levels' figures within
2%, and the flat timing and IR figures equal those of the working build.


Release 1.2
-----------

With the 125 MHz grade, ``make signoff`` builds five layouts: the 115 MHz
slice, the 1.0 top, the 1.1 ECO and both levels of the grade. It runs the
sign-off command on the slice, the ECO and both grade configurations, one
whole run at a time, and each level's own checks beside the next run. We ran
it in a fresh clone at commit ``c2e43a1`` beside the working checkout, so
that the lock check could compare the locked limits. A CI run in another
fresh clone (below) and the grade slice's extra-rules run went on beside it
for the first 20 minutes. It took 145 minutes and ended with status 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_eco: 32 passed; not applicable: rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125: 31 passed; not applicable: frozen, rebuilt, faults
  flat_timing slow func: PASS, setup 0.160 ns (across a slice boundary 0.277 ns), hold 0.149 ns (across a slice boundary 0.484 ns)
  flat_timing fast func: PASS, setup 2.363 ns (across a slice boundary 2.363 ns), hold 0.047 ns (across a slice boundary 0.134 ns)
  compare_view_timing: radiometer_backend PASS, tolerance 25 ps
  at 1.25 times peak   VDD_SW               0.920%  2.00%
  at 1.25 times peak   VSS                  0.934%  2.00%

The final DEFs of all five layouts, and the grade's two GDS files, are
identical byte for byte to those of the working build, on which the grade's
whole runs and the extra DRC rules ran. The record check reproduced the
figures of all four configurations within 2%. All own checks passed: the
slice's four, the grade slice's three, the ECO's 15 and the grade top's 14.
All 29 own cases failed on their bad inputs for their own reasons, the
grade's abstract comparison, outline check and fault runs on release 1.1's
RTL among them.

The slice's and the ECO's runs reproduce release 1.1, now built by the same
layout scripts that take the grade's settings.

CI on a fresh clone at the same commit with an empty HOME (``.ci/run``, four
threads a tool, the two groups side by side) passed all 27 checks, 15 for
the 115 MHz releases and 12 for the grade, in 20 minutes 32 seconds.

Release 1.3
-----------

With release 1.3, ``make signoff`` builds eight layouts in three lines side
by side: the 115 MHz line (the slice, the 1.0 top and the 1.1 ECO), release
1.2 (both levels of the grade) and release 1.3 (the spared slice, the spared
top and the metal-only ECO). The shared netlists and patched sources are made
first. The sign-off command then runs on six configurations, one whole run
at a time with eight threads, and each level's own checks run beside the
next run. We ran it in a fresh clone at commit ``55cc9d8`` beside the
working checkout; a CI run in another fresh clone went on beside it for
16 minutes. It took 177 minutes and ended with status 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_125_spares: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_eco: 32 passed; not applicable: rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125_metal_eco: 32 passed; not applicable: rebuilt, faults

The final DEFs of all eight layouts are identical byte for byte to those of
the working build, on which each configuration's whole run with
``--record`` was made, so the five layouts of releases 1.0 to 1.2 are also
those that were released before release 1.3 changed the shared scripts. The
record check reproduced the figures of all six configurations. All own
checks passed: the slice's four, the grade slice's three, the spared slice's
four, the 1.1 ECO's 15, the grade top's 14 and release 1.3's ECO's 15, the
last with flat timing at setup +0.178 ns and hold +0.015 ns and the drop over
both levels at 1.25 times peak at 0.915% (``VDD_SW``) and 0.937% (``VSS``).
All 35 own cases failed on their bad inputs for their own reasons, the clamp
trip runs on release 1.2's netlists and the spare list of a layout without
spares among them.

The run took 32 minutes more than release 1.2's for three more layouts and
two more whole runs; the three lines' layouts were all built within the
first 5 minutes.

The spared top is built as the ECO's start and has its own whole run in its
record, not in this one.

Release 2.0
-----------

With release 2.0, ``make signoff`` also builds both levels of the
512-channel derivative (``make derivative``), in a fourth job that starts
beside the three 1.x lines and is waited for only before its own runs. The
sign-off command then runs on eight configurations, one whole run at a time
with eight threads, the two derivative levels last, and each level's own
checks run beside the next run. At the end ``make own_cases`` runs, and
``make released_layouts`` compares the ten layouts with their recorded
digests.

We ran it in a fresh clone at commit ``b52aa65``, with an empty build folder
and an empty HOME, beside the working checkout. A CI run in another fresh
clone went on beside it for 21 minutes, and the extra DRC rules on the
derivative's top for its first 48 minutes. It took 247 minutes (14,841 s)
and ended with status 0::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_125_spares: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_eco: 31 passed; not applicable: lock, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125: 30 passed; not applicable: lock, frozen, rebuilt, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125_metal_eco: 31 passed; not applicable: lock, rebuilt, faults
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_512: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: lock, frozen, rebuilt, faults
  layout digests: 20 of 20 equal, PASS

The lock check is not applicable in the clone, which has no locked limits
beside it; in the working checkout both derivative runs of this session
passed it. Each configuration's figures equal its recorded ones:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Mutants, all / control
     - Die (um2)
   * - ``radiometer_slice``
     - +1.144
     - +0.066
     - 29 / 30, 18 / 20
     - 1,414,486
   * - ``radiometer_backend_eco``
     - +0.212
     - +0.089
     - 27 / 30, 17 / 20
     - 9,323,471
   * - ``radiometer_slice_125``
     - +0.851
     - +0.052
     - 29 / 30, 18 / 20
     - 1,414,486
   * - ``radiometer_backend_125``
     - +0.161
     - +0.047
     - 27 / 30, 17 / 20
     - 9,323,471
   * - ``radiometer_slice_125_spares``
     - +0.753
     - +0.014
     - 29 / 30, 18 / 20
     - 1,414,486
   * - ``radiometer_backend_125_metal_eco``
     - +0.246
     - +0.090
     - 27 / 30, 17 / 20
     - 9,323,471
   * - ``radiometer_slice_512``
     - +0.636
     - +0.038
     - 29 / 30, 19 / 20
     - 1,961,512 (goal at most 1,962,000)
   * - ``radiometer_backend_512``
     - +0.370
     - +0.041
     - 27 / 30, 17 / 20
     - 12,427,780 (goal at most 12,460,000)

Every own check passed: the slice's four, the grade slice's three, the
spared slice's four, the 1.1 ECO's 15, the grade top's 14, release 1.3's
ECO's 15, the derivative slice's four and the derivative top's 14. For
release 2.0 these give:

.. list-table::
   :header-rows: 1

   * - Own check of release 2.0
     - Result
   * - Flat timing, slow and fast corners, four modes
     - setup +0.091 ns (slow ``func``), hold +0.042 ns (fast ``func``)
   * - IR, both levels at 1.25 times peak
     - ``VDD_SW`` 0.994%, ``VSS`` 0.993% (2%); 5 maps
   * - Timing views against flat timing of each level (25 ps)
     - slice 1.3 ps, top 14.1 ps (slow setup at ``scan_out[11]``)
   * - Clamps, TopMetal2 spacing, top supply
     - 114 x 4 = 456 clamps; 0 pairs in 186 shapes; 0 faults in 354,874
       supply pins
   * - Four-state reset, BIST fault, scan shift, fault runs on RTL and
       final netlists, power cycle with and without a fault, fault
       counters, test-mode clamp clear
     - all pass

All 37 own cases failed on their bad inputs. The ten layouts rebuilt equal
to their digests, release 2.0's two among them, so the derivative's layouts
are those of its recorded whole runs.

The top's mutant draw set aside mutants 22, 26 and 30 by the command's rule,
as in this session's recorded run, so the dump collector's stage 0 mutant
was not a survivor here; *Radiometer back end verification* explains why no
port can see it either way. The run took 70 minutes more than release
1.3's for two more whole runs (about 38 minutes each) and the derivative's
checks, of which 20 minutes ran after the last sign-off.

Release runs of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the clean run, ``signoff run -j 8 --release`` on both derivative
levels, in the working checkout on the same layouts and sources, gave::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS radiometer_slice_512: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS radiometer_backend_512: 31 passed; not applicable: frozen, rebuilt, faults
        note: the kit's extra rules were not run: this is a release of over 10,000 cells

A release counts only the design's own bench for coverage and mutants, so
the top's fault bench with ``dump_reset`` does not count there; the top
still caught 27 of 30 and 17 of 20 with mutants 22, 26 and 30 set aside.
The release bar leaves out the kit's extra rules at both levels, which
their own configurations ran without a marker, and neither run checks
density. The slice run took 25 minutes and the top run 29 minutes, one
after the other.

Release 2.1: whole runs side by side
------------------------------------

Eight whole runs one after the other took 247 minutes, and ten would take
about 325 (design review, P5). ``make signoff`` now builds the shared
netlists and sources first and then hands each level's layout, whole run and
own checks to a sub-make as jobs with their real dependencies: a layout
before its run, a slice's run before its top's, a run and its line's layouts
before the level's own checks. Whole runs wait for a lock of their class: at
most one top, with seven threads, and two slices, with four, so that three
runs fill the 15 cores. The release 2.0 line is queued first, as the longest
chain. Each run's wall time and largest process go to
``build/make_signoff/<configuration>.time``, the start and end of every job
to ``schedule.log``, and the machine's available memory to ``memory.log``
every 30 s.

We ran it in a fresh clone at commit ``4643241``, with an empty build folder
and an empty HOME, on the eight released configurations. The working
checkout beside it ran release 2.1's slice and top whole runs at four
threads, its power trials and a CI run in another clone, so for most of the
three hours the machine ran more than the schedule's 15 threads. It took
183 minutes (10,984 s) and ended with status 0::

  radiometer_slice_512: SIGNOFF PASS radiometer_slice_512: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    wall 30:12.44, largest process 3.1 GB
  radiometer_backend_512: SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: lock, frozen, rebuilt, faults
    wall 33:48.45, largest process 5.6 GB
  radiometer_slice: SIGNOFF PASS radiometer_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    wall 23:36.75, largest process 2.5 GB
  radiometer_backend_eco: SIGNOFF PASS radiometer_backend_eco: 31 passed; not applicable: lock, rebuilt, faults
    wall 36:51.09, largest process 6.6 GB
  radiometer_slice_125: SIGNOFF PASS radiometer_slice_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    wall 26:50.98, largest process 2.4 GB
  radiometer_backend_125: SIGNOFF PASS radiometer_backend_125: 30 passed; not applicable: lock, frozen, rebuilt, faults
    wall 33:05.99, largest process 5.8 GB
  radiometer_slice_125_spares: SIGNOFF PASS radiometer_slice_125_spares: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    wall 24:21.46, largest process 2.4 GB
  radiometer_backend_125_metal_eco: SIGNOFF PASS radiometer_backend_125_metal_eco: 31 passed; not applicable: lock, rebuilt, faults
    wall 29:51.23, largest process 6.9 GB
  layout digests: 20 of 20 equal, PASS
  == lowest available memory 22.7 GB at 13:49:24

.. list-table:: Schedule (clock times of ``schedule.log``)
   :header-rows: 1

   * - From
     - To
     - What ran
   * - 13:02
     - 13:03
     - shared synthesis and sources; the four slice layouts
   * - 13:03
     - 13:08
     - the four top layouts (release 2.0's by ``make derivative``)
   * - 13:03
     - 13:57
     - slice runs two at a time: release 2.0's and 1.0's, then 1.2's and
       1.3's
   * - 13:27
     - 15:41
     - top runs one at a time: release 1.1's ECO, 2.0's, 1.2's and 1.3's ECO
   * - 15:41
     - 16:05
     - release 1.3's own checks, the own cases and the digests

Every record check passed, so each configuration reproduced every figure
of its recorded run, and the setup, hold, power and mutant figures equal
those of the clean run at ``b52aa65`` (the table in *Release 2.0* above).
No check timed out, and no mutant verdict differed: the tops caught 27 of
30 and 17 of 20 and the slices 29 of 30, as before. All 73 own checks
passed, release 2.0's flat timing at +0.091 ns setup and +0.042 ns hold as
before, all 40 own cases failed on their bad inputs for their own reasons,
and the ten released layouts equal their digests. The changes of release
2.1 to the shared stage scripts (the tree's options and the finish's routed
stage, with defaults that keep every earlier layout) therefore leave every
released layout as it was.

The slices were done in the first hour; from then on the one top lock held
the rest, with a top and an own check running. The largest process of a
whole run was 6.9 GB and the machine kept at least 22.7 GB free with the
working checkout's runs beside it, so two tops at once
(``SIGNOFF_TOP_RUNS=2``) would fit; that was not run. With one top at a
time, release 2.1's two runs add about 33 minutes of slices inside the
first hour and about 40 minutes of top, so the ten configurations should
take about 225 minutes. That estimate is not a measurement.

CI on a fresh clone with an empty HOME (``.ci/run``, seven groups side by
side at four threads each) passed all 61 checks at ``d712a2b`` in 19 minutes
(1,148 s), beside release 2.1's top checks in the working checkout, and
again at ``5e1b500`` in 19 minutes (1,128 s), beside release 2.0's top
rebuild. Release 2.1 adds two groups: its slice through global placement
with equivalence, early check, floorplan and spare list, its top's
synthesis with clamps and early check, and both levels' RTL and benches
with coverage and mutants.
