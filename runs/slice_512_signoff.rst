Slice of release 2.0
====================

We ran the sign-off command in full on the derivative's routed slice
(``signoff/radiometer_slice_512.toml``), the layout of run record *Outline
of the 512-channel derivative* at commit ``b813b55`` with the bench of
``fceb396``. The first whole run passed every check but the record, which
asks for one run with ``--record``::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for radiometer_slice_512: run once with --record, and commit it
  SIGNOFF FAIL radiometer_slice_512 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The second whole run, with ``--record`` on the same layout, passed::

  PASS  drc          3 of 3 items passed, 1659 s
  SIGNOFF PASS radiometer_slice_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup, every mode and corner
     - +0.636 ns
     - no negative slack at 8.695 ns, 0.26 ns uncertainty
   * - Hold
     - +0.038 ns, at the ``coef_data`` port registers
     - no negative slack, 0.05 ns uncertainty
   * - Stream rate on the workload run
     - 230.02 MS/s
     - at least 230
   * - Power, workload at the slow corner
     - 52.4 mW (release 1.0's slice: 45.7 mW)
     -
   * - Static IR drop
     - ``VDD_SW`` 0.081%, ``VSS`` 0.056%
     - 0.6% (the slice's share)
   * - Mutants caught, all and control
     - 29 of 30 (96.7%), 19 of 20 (95%)
     - 85%, 70%
   * - Line coverage
     - 98.5% (392 of 398)
     - 90%
   * - Die
     - 1,029.60 x 1,905.12 um, 1,961,512 um\ :sup:`2`
     - outline goal at RTL freeze
   * - DRC and LVS
     - no marker in 862 rules, the kit's extra rules among them; LVS with
       the SRAMs as black boxes
     - no marker

The two surviving mutants are those of the 1.x slices: an inverted constant
in the cross RAM's read enable under reset, which the next read overwrites,
and bit 15 of the pair counter's increment, which no integration of at most
65,535 pairs reaches. Density was not checked.

Whole run on the outline goal
-----------------------------

The derivative's limits then gained the outline goal, a die of at most
1,962,000 um\ :sup:`2`. We ran the whole sign-off again with ``--record`` on
the same layout and the configuration of ``79e006d`` (``signoff run -j 8
--record signoff/radiometer_slice_512.toml``). It took 38 minutes and
passed::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2288 s
  SIGNOFF PASS radiometer_slice_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal reads ``1.9615e+06 (at most 1.962e+06)``, 490 um\ :sup:`2` under
the ceiling. Every other figure equals the first recorded run's: setup
+0.636 ns, hold +0.038 ns, 52.356 mW, 12,808 synthesized cells, 29 of 30 and
19 of 20 mutants caught with the same two survivors, so the rewritten
``runs/signoff.csv`` did not change. The drc check ran the kit's extra rules
with the main deck, as before.
