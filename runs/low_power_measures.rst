Power measures of release 2.1
=============================

Each measure of the plan (physical plan, *Release 2.1: power recovery*) was
judged on a routed trial against release 2.0, on the same activity, in the
peak window that the limits lock and over one whole integration (run record
*Power breakdown of release 2.0*). Every figure is the sign-off's
``power_mw`` at the slow corner from ``signoff run --only power`` on the
trial's final layout, with release 2.0's configurations and measurement
configurations pointed at the trial's folder, and is no sign-off figure.
Trials on release 2.0's RTL reuse its netlist, so only the measure differs.
The top's trials count each slice at release 2.0's own figures (52.356 mW in
the peak, 52.110 mW over an integration), so their differences are the
top's own cells.

Clock tree
----------

The tree was first tried on release 2.0's placed slice, with the layout
tool's own power report (clock group, default activity, placement
parasitics). The macros left the tree before it was built and took their
8x buffers after it in every try:

.. list-table:: Slice tree on release 2.0's placement
   :header-rows: 1

   * - Buffers (trunk; leaves)
     - Clock power (mW)
     - Levels
     - Skew (ps)
     - Hold before repair (ns)
   * - 8x, 4x, 2x (release 2.0)
     - 3.70
     - 8 to 10
     - 115
     - -0.471
   * - 4x, 2x, 1x
     - 3.46
     - 5 to 7
     - 92
     - -0.249
   * - release 2.0's; 1x leaves
     - 3.10
     - 6 to 7
     - 98 (175 ps of slew at a register)
     - -0.283
   * - release 2.0's; 2x leaves
     - 3.02
     - 7 to 8
     - 82
     - -0.233
   * - release 2.0's; 2x leaves, clusters of 40 um at most
     - 3.89
     - 6 to 7
     - 107
     - -0.362
   * - 4x, 2x; 2x leaves
     - 2.94
     - 5 to 6
     - 85
     - -0.034
   * - 2x; 2x leaves
     - 2.92
     - 7 to 8
     - 44 (latency 2.35 ns)
     - -0.484

The slice takes 4x and 2x buffers with 2x leaves: nearly the lowest power,
the fewest levels and hardly any hold to repair. The top was tried the
same way on release 2.1's placement. A trunk of 4x buffers put its tree at
3.61 mW against 5.02 mW, but on twelve levels its registers' mean clock
came 0.91 ns later, and the routed top's capture recovery path kept 0.08 ns.
The top keeps release 2.0's trunk with 2x leaves (4.03 mW, its registers
0.18 ns later).

Trials
------

.. list-table:: Slice, mW (peak pair / whole integration)
   :header-rows: 1

   * - Trial
     - Power
     - Clock
     - Flops
     - Other logic
     - Against release 2.0
   * - Release 2.0
     - 52.356 / 52.127
     - 3.422
     - 14.741 / 14.559
     - 5.747 / 5.693
     -
   * - Release 2.0's RTL, the power-built tree
     - 51.518 / 51.286
     - 2.729
     - 14.688 / 14.505
     - 5.655 / 5.600
     - -0.838 / -0.841
   * - the same with power recovery after routing
     - 51.467 / 51.235
     - 2.729
     - 14.659 / 14.476
     - 5.633 / 5.577
     - -0.889 / -0.892
   * - Release 2.1's RTL with release 2.0's flow
     - 52.392 / 51.742
     - 3.493 / 3.375
     - 14.740 / 14.263
     - 5.712 / 5.651
     - +0.036 / -0.385
   * - Release 2.1 (whole run; measurement)
     - 51.488 / 50.862
     - 2.748 / 2.658
     - 14.590 / 14.118
     - 5.702 / 5.631
     - -0.868 / -1.265

Over the three pairs without a dump the slice draws 52.094 mW in release
2.0 and 50.658 mW in release 2.1, so a slice averages (51.488 + 15 x
50.658) / 16 = 50.710 mW over the top's integration of 16 pairs, against
52.110 mW.

The macros draw the same in every trial (28.45 mW): the slice's workload
blanks no pair, so no access is skipped there. The clock gates of release
2.1's RTL cost 0.04 mW at the peak, where the dump bank loads and the tree
grows by the gates' branches, and save 0.39 mW over an integration. The
power recovery saves 0.05 mW: release 2.0's repair had already sized the
datapath for its slack, and 331 cells were sized down.

.. list-table:: Top's own cells, mW (peak / whole integration)
   :header-rows: 1

   * - Trial
     - Power
     - Clock
     - Flops
     - Against release 2.0
   * - Release 2.0
     - 237.247 / 224.866
     - 3.886 / 3.659
     - 8.429 / 6.934
     -
   * - Release 2.0's RTL, 2x leaves
     - 236.424 / 223.998
     - 3.115 / 2.896
     - 8.324 / 6.845
     - -0.823 / -0.868
   * - the same with power recovery after routing
     - 236.422 / 223.997
     - 3.115 / 2.895
     - 8.324 / 6.845
     - -0.825 / -0.869
   * - Release 2.1's RTL with release 2.0's flow
     - 235.573 / 222.471
     - 3.678 / 3.109
     - 7.020 / 5.144
     - -1.674 / -2.395

On release 2.1's own routed top (release 2.1's slices, counted at 51.488 mW
in the peak and 50.710 mW over an integration), the power recovery sized
866 cells down:

.. list-table:: Release 2.1's top, mW (peak / whole integration)
   :header-rows: 1

   * - Layout
     - Power
     - The top's own cells in the peak
   * - without power recovery (the released layout)
     - 231.366 / 216.264
     - 25.412
   * - with power recovery (first whole run)
     - 231.350 / 216.249
     - 25.395

It saved 0.016 mW and is left out of the top, whose layout is the trial's
without it, equal to the byte. The slice keeps it: 0.051 mW a slice on
release 2.0's RTL.

Power recovery: two failures on the way
---------------------------------------

The first recovery on release 2.1's slice sized the scan-out paths down,
since the slice's own budget left them slack: ``u_sequencer.beat_data[29]``
went from ``sdfrbpq_2`` to ``_1`` and its port buffer from ``buf_2`` to
``buf_1``, 0.55 ns more to ``scan_out[3]`` (slice slack 1.688 to 1.143 ns).
The top then missed at its own ``scan_out[11]``, which that port feeds
through a clamp::

  6_final: setup WNS -0.038 ns, TNS -0.04 ns, hold WNS 0.060 ns; core 12359738 um2, 14447 cells 285757 um2, ...
  Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by smp_clk)
  Endpoint: scan_out[11] (output port clocked by smp_clk)
      1    0.004    0.067    4.809    6.135 ^ u_slice2/scan_out[3] (radiometer_slice)
                                    -0.038   slack (VIOLATED)

The stage now keeps every cell on a port's path (1,696 in the slice, found
from the outputs back and from the data inputs forward).

The first recovery on the top timed the functional mode alone, as the
slice's stages do, and sized 1,331 cells down that the capture mode needs::

  5_power: setup WNS 0.854 ns, TNS 0.00 ns, hold WNS 0.089 ns; ...
  6_final: setup WNS -1.454 ns, TNS -87.79 ns, hold WNS 0.089 ns; ...

It now reads every mode that the level's stages read. Before either fix,
it also padded every end to the flow's 0.1 ns hold margin, which added 464
delay cells to the slice; it now repairs hold only where a path misses.
The layout tool's recovery keeps a round only for a gain of 0.2% of period
and area, and took back the slice's first round of 316 smaller cells (0.1%
of area); ``-all_gains`` keeps any gain.

Macro clock pins
----------------

``make CHANNELS=512 LOW_POWER=1 LEVEL=<level> macro_clock_slew`` reads the
slew at every macro clock pin on the final layout at the slow corner: slice
0.059 ns on 16 pins, top 0.047 ns on 8 (release 2.0: 0.067 and 0.049 ns),
against 0.107 ns. On release 2.0's slice with its four macro clock buffers
swapped for ``sg13g2_buf_1`` (own case ``macro_clock_slew_weak``) it reads
0.200 ns and fails.
