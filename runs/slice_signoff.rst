Whole sign-off of the slice
===========================

We ran the sign-off command in full on the routed slice of 12,750 cells
(layout with the 22/45/33 bands and the current RTL). The first run failed
four checks::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  ERROR power        0 of 1 items passed
        error run: power.workload is plusargs, or one of the bench's runs: ... test=workload,seed=9
  ERROR ir           0 of 1 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for radiometer_slice: run once with --record, and commit it

None was a fault of the layout. The slice has no reset synchronizer to bypass
and its clock gates take their test enable from ``scan_en``, so ``test_mode``
reaches no cell; the port stays so that both levels have the same test
interface, and it is now listed under ``[[allow]]`` with that reason. The
power workload must name the bench run with its seed. The figures had not
been recorded yet.

The second run, with ``--record``, gave::

  PASS  drc          3 of 3 items passed, 1057 s
  PASS  lvs          11 of 11 items passed, 475 s
  PASS  power        3 of 3 items passed
        note: activity is counted from 45150 to 49602 ns of the run's 197278
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD_SW over its 17 pin shapes on TopMetal1; VSS over its 18 pin shapes on TopMetal1
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS radiometer_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (structure, power, ir, record)
     - PASS
   * - Setup slack, worst mode and corner
     - 1.544 ns
     - 1.544 ns
   * - Hold slack, worst mode and corner
     - 0.062 ns
     - 0.062 ns
   * - Power in the workload window
     - not run
     - 45.5 mW (22.2 mW in the macros)
   * - Static IR drop, worst rail
     - not run
     - 0.068% (0.74 mV), against 0.6%
   * - Utilization (cells and macros over the core)
     - 52.17%
     - 52.17%

The drop is this slice's share only, fed at its own TopMetal1 pins. The
utilization is 0.17 points over the specification's 52%, because the routed
cells grew 13.5% over the scan netlist where the floorplan had allowed 12%;
the project's floorplan check fails it and it stands open. Not run in either:
the kit's density rules, and the extra rules beyond the main deck's.
