make signoff from a clean checkout
==================================

We ran ``make signoff`` in a fresh clone of the repository with an empty
build folder and eight threads. It rebuilt both levels from the RTL, ran the
sign-off command on each and then the project's own checks. It took 54
minutes.

::

  SIGNOFF PASS radiometer_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF OPEN radiometer_backend (not signed off): 28 passed; open: mutants, ir; not applicable: lock, frozen, rebuilt, faults
  PASS  record       19 of 19 items passed
  CLAMPS PASS
  TM2 SPACING PASS: 154 TopMetal2 shapes, 0 pairs closer than 5.0 um over more than 50.0 um
  TOP SUPPLY PASS: 158918 top instances on VDD and VSS, 4 slices on VDD_SW and VSS; 317848 supply pins, 0 faults
  XCHECK PASS
  scan_shift: PASS
  power_cycle: PASS
  flat_timing slow func: PASS, setup 0.341 ns (across a slice boundary 0.341 ns), hold 0.240 ns
  flat_timing fast func: PASS, setup 2.563 ns (across a slice boundary 2.563 ns), hold 0.062 ns
  ir_maps: 5 maps, 2 failed

The rebuilt top reproduced the recorded figures (the record check compares
them within 2%), so the flow repeats from committed files. The target failed
at the end, as it must while items are open: the top's IR maps fail on
VDD_SW and VSS, and the floorplan check of the routed slice fails on its
52.17% utilization. Every own check failed on its bad input in
``make own_cases``. The lock check was not applicable in the clone, which
has no locked limits beside it; in the working checkout it passes.
