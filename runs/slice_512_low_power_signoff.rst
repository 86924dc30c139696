Slice of release 2.1
====================

We ran the sign-off command in full, with ``--record``, on release 2.1's
routed slice (``signoff/radiometer_slice_512_low_power.toml``): the RTL of
commit ``4643241`` and the layout of ``ba16115`` (power-built tree, power
recovery keeping the ports' paths). It ran at four threads beside the clean
``make signoff`` of the same hour, and took 32 minutes, its largest process
3.5 GB::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  coverage     3 of 3 items passed, 544 s
  PASS  mutants      2 of 2 items passed, 1936 s
  PASS  power        ...
        note: activity is counted from 89668 to 98572 ns of the run's 388707
  figures: ... power_mw=51.488 period_ns=8.695 setup_slack_ns=0.53325 hold_slack_ns=0.0532 ...
  SIGNOFF PASS radiometer_slice_512_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
     - Target
   * - Power, peak window at the slow corner
     - 51.488 mW (clock 2.748, flops 14.590, other logic 5.702, macros
       28.448, leakage 0.025)
     - 52.356 mW
     - goal at most 51.6 mW (physical plan, *Power goals*)
   * - Power over one integration (measurement, not sign-off)
     - 50.862 mW; 50.658 mW over the three pairs without a dump
     - 52.127 mW; 52.094 mW
     -
   * - Setup, every mode and corner
     - +0.533 ns (``u_total.hit_r12`` to ``write_data_q[0]``)
     - +0.636 ns
     - no negative slack at 8.695 ns, 0.26 ns uncertainty
   * - Hold
     - +0.053 ns at the fast corner, ``sample_data[7]`` to
       ``u_sequencer.beat_data[7]``
     - +0.038 ns
     - no negative slack, 0.05 ns uncertainty
   * - Stream rate on the workload run
     - 230.02 MS/s
     - 230.02 MS/s
     - at least 230
   * - Static IR drop
     - ``VDD_SW`` 0.067%, ``VSS`` 0.064%
     - 0.081%, 0.056%
     - 0.6% (the slice's share)
   * - Clock slew at the registers, typical corner
     - 90 ps
     -
     - at most 150 ps
   * - Macro clock pins, slow corner (own check)
     - 0.059 ns
     - 0.067 ns
     - at most 0.107 ns
   * - Mutants caught, all and control
     - 28 of 30 (93.3%), 18 of 20 (90%)
     - 29 of 30, 19 of 20
     - 85%, 70%
   * - Coverage, lines and branches
     - 98.5% (397 of 403), 96.5% (138 of 143)
     - 98.5%, 96.5%
     - 90%
   * - Die and utilization
     - 1,961,512 um\ :sup:`2`, 51.6%, cells 282,718 um\ :sup:`2`
     - 1,961,512 um\ :sup:`2`, 51.8%, 286,546 um\ :sup:`2`
     - outline goal at most 1,962,000 um\ :sup:`2`; 52%
   * - DRC, LVS, routing
     - no marker in 862 rules, the kit's extra rules among them; LVS with
       the SRAMs as black boxes; 0 router violations, opens or shorts
     - the same
     - no marker

The survivors are release 2.0's two (the cross RAM's read enable under
reset, bit 15 of the pair counter's increment) and two that change only the
flag that an SRAM wrapper's assertion reads (test plan, *Misses and
weaknesses of release 2.1*). One mutant was proved equivalent and one set
aside by the command's rule for clock gates' test pins. Density was not
checked.

Own checks
----------

``make low_power_slice_checks`` on the same layout passed all six::

  PASSED: floorplan and scan targets
  macro clock slew: 16 pins, worst 0.059 ns, limit 0.107 ns, PASS
  scan_shift: PASS
  PASSED: views and spare list
  compare_view_timing: radiometer_slice PASS, tolerance 25 ps   (largest -4.6 ps, bist_done, slow setup)
  compare_abstracts: PASS, SIZE 1029.6 BY 1905.12, 261 pins, 0 differing lines besides antenna figures

The spare list has 20 clusters of 280 cells (at least 12).
