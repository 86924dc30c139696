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
