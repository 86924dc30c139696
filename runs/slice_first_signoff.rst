First routed slice against sign-off
===================================

This run took the slice from the netlist of 12,724 cells through every stage
to GDS, with the core sized for scan (875.04 x 1,576.26 um, die 884.64 x
1,583.82 um). The router left no violation. We ran the sign-off command on
the layout and timing groups, without the bench, power and IR checks, which
need the slice's workload run.

The timing groups passed in all three modes at both corners, but electrical
failed::

  FAIL  electrical   24 of 28 items passed
        fail slew/func/slow_1p08V_125C: 7 pins over; worst
             u_correction.read_data_q[29]$_DFF_P_/RESET_B 2.516 ns (at most 2.507)
        fail port_buffers: 70 ports meet logic with no buffer or pad between:
             accumulate_enable, bist_start, coef_channel[0], ...

Both have plain causes. Flops without a reset in the RTL get their reset pin
tied high, and synthesis shares one tie cell among several of them, so one
tie cell drove seven reset pins across the band with 2.5 ns edges. The
second is a rule of the sign-off: every port that switches needs its own
buffer, and repair only buffers the ports that break a limit.

A third fault showed in the flow's own reports. With the scan enable held at
0 by the functional constraints, repair left its net unbuffered (2,331 loads),
and when the clock tree stage freed the enable for hold repair, setup repair
saw a 5.4 ns miss on it and strung buffers along it. The scan enable only
switches in shift mode at 40 ns, so this was no real path.

The fixes, all in the next run:

* placement buffers every port, gives each tied pin its own tie cell, and
  repairs with 10% margins on slew and capacitance;
* placement repairs with the test ports free, so scan_en gets its buffer
  tree, and puts the case analysis back afterwards;
* the clock tree and routing stages repair setup under the functional
  constraints and free scan_en only for hold repair;
* routing repairs setup and hold again on the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - Setup slack, sign-off, worst mode and corner
     - 0.949 ns
     - 1.639 ns
   * - Hold slack, sign-off
     - 0.015 ns
     - 0.060 ns
   * - Hold slack on the shift paths, flow's extraction
     - not reported
     - 0.075 ns
   * - Electrical items
     - 24 of 28
     - 28 of 28
   * - Cell area, utilization
     - 278,400 um\ :sup:`2`, 52.0%
     - 279,804 um\ :sup:`2`, 52.1%
   * - Router violations
     - 0
     - 0

On the second layout the groups placement, macros, grid, routing, antenna,
parasitics, corners, slack, clocks, electrical, sdc, constrained and
exceptions passed. The kit's DRC deck (main and extra rules, without density)
passed in 849 s, and LVS in 418 s. A first LVS run stopped inside the command
because the layout was written again while it ran; on a layout left alone it
passed.

The macros came out 0.58 to 0.60 ns ahead of the registers' mean clock
arrival at the slow corner, against the 0.5 ns planned. An IR estimate of our
own, with 25% activity on every net in place of the workload (40.7 mW, of
which the macros take 22 mW), gave 0.16% on VDD_SW and 0.12% on VSS from the
TopMetal1 pins, against the slice's 0.6%. That figure is no sign-off result.
We traced all four scan chains in the routed database from scan_in to
scan_out: 582, 583, 583 and 583 flops, which is every flop of the slice, each
with an even number of inversions.

Not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, power, ir and the project groups.
