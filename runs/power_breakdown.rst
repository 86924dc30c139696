Power breakdown of release 2.0
==============================

Release 2.0 draws 52.36 mW a slice and 237.25 mW at the top (each slice
counted at its own 52.36 mW) in the locked peak window at the slow corner.
We took both figures apart by unit and by macro port, on the final layouts of
commit ``b52aa65``, to find where the measures of release 2.1 can save power.
We did this once in the peak window and once over a whole integration, as
the design review asked.

What was run
------------

The peak figures are those of the whole sign-off runs in
``build/signoff/radiometer_slice_512`` and ``build/signoff/radiometer_backend_512``.
For the whole integration, two measurement configurations repeat each level's
configuration with another power window. They are not sign-off figures, and
the signed-off power and static drop stay at the peak::

  signoff run -j 4 signoff/radiometer_slice_512_average.toml --only power \
    --out build/signoff/radiometer_slice_512_average
  signoff run -j 4 signoff/radiometer_slice_512_average.toml -D start=window_end_ns \
    --only power --out build/signoff/radiometer_slice_512_average_no_dump
  signoff run -j 4 signoff/radiometer_backend_512_average.toml --only power \
    --out build/signoff/radiometer_backend_512_average
  python3 scripts/power_breakdown.py build/signoff/NAME

The slice runs took 89 s each and the top run 199 s, and each printed
``PASS power`` with its ``power_mw``.

The slice's workload integrates over 4 pairs of sweeps (8,904 ns a pair), and
its peak window is the pair that holds a dump. The first slice window is that
integration, 89,668 to 125,283.2 ns, and the second is its 3 pairs without a
dump, from 98,572 ns. The netlist run goes on to 388,707 ns, so both windows
lie inside it. At the top an integration is 16 pairs (142,459 ns). We took the
steady full-scale noise integration from slice 0's dump header at pair 48 to
its header at pair 64 (``PACKET 8`` at 2,569,848 ns and ``PACKET 12`` at
2,712,307 ns in the netlist run's log). It holds one dump of each slice. The
top counts every slice at the slice's own average over such an integration,
one dump pair and 15 pairs without one, set with ``power.macro_mw``:
(52.356 + 15 x 52.094) / 16 = 52.110 mW.

Figures
-------

.. list-table:: Sign-off figures in mW, slow corner
   :header-rows: 1

   * - Figure
     - Slice, peak pair
     - Slice, 4 pairs
     - Slice, 3 pairs without a dump
     - Top, peak
     - Top, 16 pairs
   * - Clock
     - 3.422
     - 3.422
     - 3.422
     - 3.886
     - 3.659
   * - Sequential
     - 14.741
     - 14.559
     - 14.541
     - 8.429
     - 6.934
   * - Combinational
     - 5.747
     - 5.693
     - 5.676
     - 1.944
     - 1.283
   * - Macro
     - 28.447
     - 28.453
     - 28.455
     - 222.987
     - 212.990
   * - Leakage
     - 0.025
     - 0.025
     - 0.025
     - 0.027
     - 0.027
   * - Total (``power_mw``)
     - 52.356
     - 52.127
     - 52.094
     - 237.247
     - 224.866

The slice hardly changes between windows. Its workload sends one beat a
cycle with no blanked pair (``phase_blank`` stays low), so every macro port
is enabled in every cycle and every datapath register loads. Only the dump
registers and statistics rest outside the dump pair. By energy, the 3 pairs
without a dump should give (4 x 52.127 - 52.356) / 3 = 52.051 mW, and the run
gave 52.094 mW. The 0.08% between the two comes from the windows' edges. At
the top, the 12.4 mW between the windows is mostly the readout buffers and the
master table, which work in bursts, and slices counted at 52.110 mW instead of
52.356 mW (1.0 mW).

By unit
-------

Unnamed cells were assigned to the units of the registers they feed, through
other unnamed cells and repair buffers, from the final netlist. A cell that
feeds several units is split evenly between them. The macro column holds each
unit's SRAMs, and at the top it also holds the slices.

.. list-table:: Slice by unit, mW
   :header-rows: 1

   * - Unit
     - Peak pair
     - 4 pairs
     - 3 pairs without a dump
   * - ``u_cross`` (9.71 of it the macro)
     - 11.245
     - 11.259
     - 11.264
   * - ``u_correction`` (3.54)
     - 9.579
     - 9.570
     - 9.568
   * - ``u_difference`` (7.64)
     - 9.086
     - 9.089
     - 9.091
   * - ``u_total`` (7.56)
     - 8.670
     - 8.686
     - 8.692
   * - ``u_detection``
     - 4.831
     - 4.836
     - 4.838
   * - Clock tree (``clkbuf_*``, ``macro_clock_buffer*``)
     - 3.419
     - 3.419
     - 3.419
   * - Repair buffers
     - 2.001
     - 1.958
     - 1.943
   * - ``u_sequencer``
     - 0.946
     - 0.941
     - 0.943
   * - ``dump_*`` outputs
     - 0.921
     - 0.742
     - 0.698
   * - ``u_delay_r8``, ``_r10``, ``_r11``, ``u_delay_sign``
     - 1.105
     - 1.089
     - 1.104
   * - ``u_statistics``
     - 0.283
     - 0.265
     - 0.262
   * - Spares
     - 0.196
     - 0.196
     - 0.196
   * - ``u_bist``
     - 0.075
     - 0.075
     - 0.075

.. list-table:: Top by unit, mW
   :header-rows: 1

   * - Unit
     - Peak
     - 16 pairs
   * - Four slices
     - 209.425
     - 208.440
   * - ``u_readout_buffer`` (macros 9.49, 3.31)
     - 10.719
     - 4.371
   * - ``u_coefficient_table`` (macros 4.08, 1.24)
     - 5.965
     - 2.651
   * - Clock tree
     - 3.852
     - 3.632
   * - ``u_stream_formatter``
     - 1.722
     - 1.546
   * - Repair buffers
     - 1.207
     - 0.778
   * - ``u_dump_collector``
     - 1.097
     - 0.731
   * - ``g_isolation``
     - 0.672
     - 0.319
   * - ``u_adaptation``
     - 0.664
     - 0.555
   * - ``u_register_file``
     - 0.593
     - 0.591
   * - ``u_register_port``
     - 0.433
     - 0.372
   * - ``g_phase``, ``u_power_sequencer``
     - 0.612
     - 0.594
   * - Spares
     - 0.266
     - 0.266

Macros by port
--------------

Enabled cycles are the duty of each port's ``MEN`` pin times the window's
cycles (1,024 in the slice's peak pair, 4,096 in its integration, 488 in the
top's peak and 16,384 in its integration). Used cycles are those whose data
the function needs. Ports that never enable in a window are left out (the
coefficient RAM's write port B in the slice's workload, ``u_table1`` in the
top's peak).

.. list-table:: Accesses by port
   :header-rows: 1

   * - Macro, port
     - Peak, enabled
     - Peak, used
     - Integration, enabled
     - Integration, used
   * - Slice ``u_correction``, A (read)
     - 1,024
     - 1,024
     - 4,096
     - 4,096
   * - Slice ``u_difference``, A (read)
     - 1,024
     - 1,023
     - 4,096
     - 4,092
   * - Slice ``u_difference``, B (write)
     - 1,024
     - 1,024
     - 4,096
     - 4,096
   * - Slice ``u_total``, A and B
     - as ``u_difference``
     -
     -
     -
   * - Slice ``u_cross``, A and B
     - 1,024 each
     - 1,024 each
     - 4,096 each
     - 4,096 each
   * - Top ``u_table0`` (244 reads, 244 writes at peak)
     - 488
     - 488
     - 4,108
     - 4,108
   * - Top ``u_table1``
     - 0
     - 0
     - 4,108
     - 4,108
   * - Top ``u_buffer0`` (reads, and part 0 writes)
     - 244
     - 244
     - 8,192 (6,144 reads)
     - 8,192
   * - Top ``u_buffer1`` (both parts' writes, reads)
     - 488
     - 488
     - 8,192 (4,096 reads)
     - 8,192

The used counts were found from the RTL and the activity of the registers
that mark each case.

* In an accumulator, a read is replaced by the bypass when the same channel
  was written one or two beats earlier (``hit_ram`` low). Its duty is
  0.999023 in ``u_difference`` and ``u_total``, one read a pair, from the
  bench's sweeps that start with the last channel of the sweep before. The
  cross RAM's address holds the sweep parity, so it never hits. A hit three
  beats ahead is never issued at all.
* A blanked beat's read-modify-write outside a dump pair adds zero, and its
  gain read is unused, because the detection zeroes the product. The slice's
  workload has no blanked pair, so this case does not occur in the slice's
  windows. In the top's workload ``phase_blank`` is high at every slice for
  0.3125 of the 16-pair window and through the whole peak window, and each
  slice's dump pair is a blanked one. A dump pair never skips, so 0.25 of
  each slice's beats remain.
* The top's ports are enabled only for a granted access: adaptation reads
  and writes (1,024 each a packet), the register port, the reload, the
  collector's writes and the stream's reads. The 2,048 reads of ``u_buffer0``
  in the cross imaginary blocks serve the adaptation's difference sign, which
  is enabled for every packet of the workload, so they are used. We did not
  count adaptation writes that leave a gain word unchanged. Doing so needs
  the written values, not duties.

What each measure can reach
---------------------------

The estimates use the runs' own figures. A register that holds on a
free-running clock draws 3.94 uW, almost all at its clock pin. Access energies
at the slow corner come from the macros' Liberty: 29.2 pJ a read and 35.0 pJ
a write in the 2P 512x32, and 36.1 and 46.0 pJ in the 1024x32. A beat's gain
read and three read-modify-writes thus take 239.7 pJ, or 27.6 mW at one beat a
cycle. The savings are in mW, for one slice and for the top with its four
slices.

.. list-table:: Estimated savings, mW
   :header-rows: 1

   * - Measure
     - Slice, peak
     - Slice, integration
     - Top, peak
     - Top, integration
   * - Clock tree
     - 1.2
     - 1.2
     - 6.0
     - 6.0
   * - Clock gates on holding banks
     - 1.0
     - 1.4
     - 6.9
     - 8.1
   * - Skipped accesses, as the sign-off counts them
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Skipped accesses, blanked pairs of the top's workload
     - (none in the slice's workload)
     -
     - 83
     - 28
   * - Downsizing
     - 0.8
     - 0.8
     - 3.7
     - 3.6
   * - Sum, as the sign-off counts
     - 3.0 (5.7%)
     - 3.4 (6.5%)
     - 16.6 (7.0%)
     - 17.7 (7.9%)

Clock tree. The slice's tree has 339 leaf buffers for 2,410 registers, about
seven sinks a leaf, and 83 buffers above them. Leaves draw 2.42 mW, of which
1.07 mW is internal, and the trunk 0.96 mW. With about 22 sinks a leaf,
some 230 leaf buffers (3.2 uW each) and two thirds of the trunk would go,
about 1.2 mW. The flops' own clock pins stay. The top's tree (417 leaves for
2,764 sinks, 15 of them ``buf_16``) gives about the same 1.2 mW. The clock
runs freely in both windows, so the saving is the same in each.

Clock gates. In the slice's peak pair, 256 registers in banks of four or more
hold on the free-running clock: coefficient staging and forwarding
(``coef_data_q``, ``write_data_q``, ``forward_data_r3``/``r4``,
``coef_channel_q``, ``write_address_q``, 0.61 mW), ``phase_q`` and
``sweeps_q``, ``pair_count``, ``clear_address``, the statistics and
``u_delay_sign``, 1.04 mW in all. Outside the dump pair the 105 dump output
registers join them (1.45 mW). In the top, 688 such registers draw 2.77 mW
at peak and 633 draw 2.39 mW over the integration. The largest banks are
``pair_count``, ``trailer_statistics``, the collector's statistics and
``silence_count``, the register file's counters, ``skid_word`` and
``write_data0``. The isolation and collector stages are already gated.
The 40 spare flops must stay on the free-running tree.

Skipped accesses. In the slice's own windows only the bypass reads, one a
pair (0.003 mW), can be skipped. The slice's power in the top is its own
run's, so the locked sign-off cannot show more. In the chip, the top's
workload blanks pairs. At its peak, slices 1 to 3 sit in a blanked pair
outside their dump, so their read-modify-writes (24.2 mW each) and gain reads
(3.4 mW each) are unused. That is 83 mW that the chip would not draw. Over the
integration it is 0.25 of each slice's 27.6 mW, or 28 mW for the four. The
top's own macro ports do not enable for unused accesses.

Downsizing. The slice has 2,241 ``rebuffer`` cells (1.39 mW, 356 of them
above the smallest drive) and 150 logic cells above the smallest drive
(0.29 mW). About half the repair buffers and the larger logic cells should
go where slack allows, 0.8 mW. At the top, the 1,024 larger ``rebuffer``
cells draw 0.63 mW and would give about 0.5 mW.

What the breakdown shows
------------------------

About three quarters of the slice's power is in macro accesses, and every
one of them is used in the slice's own workload. The measures that the
sign-off can see therefore reach about 3.0 mW a slice at peak, 5.7%, and
3.4 mW over an integration, at the low end of the plan's first estimate of 5
to 10%. In the top's workload about a quarter of the beats are blanked, and
skipping their accesses is by far the largest saving in the chip. The
sign-off counts each slice at its own run, which has no blanked pair, so
that saving appears in no figure of the present configurations. Setting the
power goals therefore needs either a slice workload with blanked pairs or a
stated estimate.

Not checked: glitch power (the activity has no cell delays); adaptation
writes that leave a word unchanged; the slices' extra coefficient writes in
the top's workload (``coef_write`` duty 0.0625 at every slice over the
integration, 0.496 at slice 0 at peak), which the slice's runs do not
contain. Every saving above is an estimate from these figures and not a
trial layout.

The trials that followed measured less than these estimates (run record
*Power measures of release 2.1*): the power-built trees saved 0.84 mW a
slice and 0.82 mW at the top, the clock gates and skipped accesses of
release 2.1's RTL -0.04 / 0.39 mW a slice and 1.67 / 2.40 mW at the top
(peak / integration), and sizing after routing 0.05 mW a slice and nothing
at the top. The blanked-pair saving in the chip stays an estimate.
