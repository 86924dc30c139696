Top of release 2.0
==================

We ran the sign-off command in full, with ``--record``, on the derivative's
routed top (``signoff/radiometer_backend_512.toml``), the layout of run
record *Outline of the 512-channel derivative* at commit ``0123728`` over the
slice signed off in run record *Slice of release 2.0*, with the bench of
``fceb396``. It passed on its first whole run, in 31 minutes at eight
threads::

  PASS  mutants      2 of 2 items passed, 1861 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Setup, every mode and corner
     - +0.124 ns, capture recovery from ``smp_rst_n`` to slice 3's isolation
       registers; ``func`` +0.895 ns
     - no negative slack at 8.695 ns
   * - Hold
     - +0.051 ns at the fast corner, a readout buffer's data pin
     - no negative slack, 0.05 ns uncertainty
   * - Stream rate on the workload run
     - 230.02 MS/s
     - at least 230
   * - Power, workload at the slow corner
     - 237.1 mW with each slice at its own 52.4 mW (release 1.1: 207.1 mW)
     -
   * - Static IR drop at peak
     - ``VDD`` 0.18%, ``VDD_SW`` 0.72%, ``VSS`` 0.74%, the last two at
       slice 3's supply pins
     - 1.0% (the top's share)
   * - Mutants caught, all and control
     - 27 of 30 (90%), 17 of 20 (85%)
     - 85%, 70%
   * - Line coverage
     - 99.1% (1,248 of 1,259)
     - 90%
   * - Die
     - 4,317.60 x 2,878.40 um, 12.43 mm\ :sup:`2` bounding box
     - outline goal at RTL freeze
   * - DRC and LVS
     - no marker in the main deck's 590 rules; the slice as its own
       signed-off black box
     - no marker

The worst setup path is the one of every 1.x top: in capture mode the
``smp_rst_n`` pin reaches slice 3's isolation registers, across the die,
through the flow's repair buffers rather than a tree of its own. It keeps
+0.124 ns (1.3: +0.246 ns), 0.145 ns worse than the flow's extraction, so
the setup repair's 0.3 ns margin of release 1.3 is not quite enough here.

The drop on ``VDD_SW`` and ``VSS`` rose from release 1.1's 0.60% and 0.63%
to 0.72% and 0.74%, as the plan expected of a die 15% wider whose slices
draw more current; the worst node is slice 3's, farthest from the west
taps. The surviving mutants are the three of the 1.x tops, explained in
the test plan. The kit's extra rules and density were not run on this top
(the configuration leaves the extra rules out above 10,000 cells).

Own checks
----------

``make derivative_slice_checks`` and ``make derivative_checks`` ran on the
signed-off layouts with the bench of ``0bec1ac``, whose top runs play the
model's 512-channel cases. Every check passed but flat timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Slice floorplan and scan targets, final layout
     - 33 passed: 51.8%, macro order and orientation, 4 chains of 591 and
       592 flops
   * - Clamps, with the list from the slice's abstract (D1)
     - 114 outputs x 4 slices = 456 clamps on one register
   * - TopMetal2 spacing and top supply
     - 186 TopMetal2 shapes, no pair closer than 5 um over 50 um; no top
       cell on ``VDD_SW``
   * - Four-state reset, BIST fault, fault counters (RTL)
     - pass
   * - Scan shift, slice and top netlists
     - 4 and 21 chains, no fault
   * - Fault runs, RTL and final netlists
     - 5 of 5 and 5 of 5
   * - Power cycle on the final netlists, without and with a fault (D1)
     - both pass: 16,416 stream words and 2,048 table words as the model
       gives, 2,702 of 2,702 top register bits known when the clamps close
   * - Test-mode clamp clear on the final netlists
     - shift_trip, capture_trip, shift_hold and exit_reset pass
   * - Timing views against flat timing of each level
     - within 1.3 ps (slice) and 12.1 ps (top) of the 25 ps tolerance
   * - IR maps of both levels at 1.25 times peak
     - ``VDD_SW`` 0.994%, ``VSS`` 0.992% (2%)
   * - Flat timing across the hierarchy
     - FAIL: slow ``func`` setup -0.274 ns, hold -0.036 ns at both corners

Flat timing fails on port paths of the top. The constraints place every
port budget against the mean clock arrival of the level's sinks. At the
top's own sign-off the slices are timing views, and that mean falls among
the top's registers, at about 3.3 ns; flat, the slices' 9,464 flops
outnumber the top's 2,702, and the reference falls on a slice flop at
2.72 ns. The worst setup path runs from the clamp register through slice
1's ``scan_out[3]`` clamp to the port ``scan_out[7]``, and the hold miss is
from ``scan_in[18]`` to a register file flop::

  flat_timing slow func: FAIL, setup -0.274 ns (across a slice boundary -0.111 ns), hold -0.036 ns (across a slice boundary 0.402 ns)

The difference is the top's tree. It balances each slice's clock pin plus
the insertion delay of the slice's timing view against the top's registers,
and the view gives the slice's latest register, 1.889 ns behind the pin,
where its registers average 1.535 ns. The slices' registers were thus
clocked 0.46 ns ahead of the top's, against 0.15 ns in release 1.3, whose
slice has a shorter tail of late registers (1.45 ns latest, 1.33 ns mean).

Second layout: slice clocks balanced
------------------------------------

After the tree, buffers now go in ahead of each slice's clock pin until it
arrives at the top's register mean less 1.665 ns: the slice's register mean
plus the 0.13 ns by which the top's registers move earlier from the tree's
estimate to extraction. A first trial on a copy with a lead of 1.535 ns left
the slices 0.11 to 0.14 ns late at global route and the top at -0.253 ns
there, which the extra 0.13 ns cured. The smallest clock buffer is left out,
since in the trial it gave two slice pins 0.17 ns of slew::

  slice clock: registers at 3.260 ns, slice pins aimed at 1.595 ns
  slice clock: u_slice0 pin from 1.290 to 1.569 ns with 2 buffers
  slice clock: u_slice1 pin from 1.217 to 1.581 ns with 3 buffers

A second whole run of the first layout, started to record it with the
bench of ``0bec1ac``, was stopped after its first checks, all passing,
once the cause was known, since its figures would not have stood. The top
was laid out again at commit ``251effa`` and signed off in a whole
run with ``--record`` on the bench of ``0bec1ac``, and the own checks ran on
it again. The eight released layouts rebuilt identical with the changed
shared clock stage (run record *Rebuild of the released layouts after
release 2.0's script changes*).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Slice clocks balanced
   * - Slice registers against the top's (final)
     - 0.46 ns early
     - 0.04 to 0.08 ns early
   * - Setup at sign-off
     - +0.124 ns (capture reset to slice 3)
     - +0.370 ns (clamp register to ``scan_out[7]``); capture reset
       +0.460 ns
   * - Hold at sign-off
     - +0.051 ns
     - +0.041 ns, a readout buffer's data pin at the fast corner
   * - Flat timing, setup / hold
     - -0.274 / -0.036 ns
     - +0.091 / +0.042 ns
   * - Top cells, routed
     - 14,717
     - 14,603
   * - Power, IR at peak
     - 237.1 mW, 0.18 / 0.72 / 0.74%
     - 237.2 mW, 0.18 / 0.72 / 0.74%
   * - Mutants, all / control
     - 27 of 30, 17 of 20 (bench of ``fceb396``)
     - 26 of 30, 17 of 20 (bench of ``0bec1ac``)
   * - Master table read, final
     - +0.941 ns
     - +0.984 ns

::

  flat_timing slow func: PASS, setup 0.091 ns (across a slice boundary 0.114 ns), hold 0.157 ns (across a slice boundary 0.336 ns)
  flat_timing fast func: PASS, setup 2.381 ns (across a slice boundary 2.381 ns), hold 0.042 ns (across a slice boundary 0.101 ns)
  SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed again on the second layout: clamps (456 on one
register), TopMetal2 and top supply, scan shift, the fault runs and the
power cycle on the final netlists, the clamp trip runs, timing views,
flat timing and the IR maps (``VDD_SW`` 0.994% and ``VSS`` 0.993% at 1.25
times peak, against 2%). The checks on the RTL alone did not change. The fourth surviving mutant of this run, the missing
reset of the dump collector's stage 0 ``part_q``, was set aside in the
first run's draw; the test plan lists it.

Whole run on the outline goal
-----------------------------

With the outline goal in the derivative's limits (a die of at most
12,460,000 um\ :sup:`2`), we ran the whole sign-off again with ``--record``
on the second layout and the configuration of ``79e006d``, before the fault
bench gained ``dump_reset``. It took 38 minutes and passed::

  PASS  mutants      2 of 2 items passed, 2233 s
  PASS  drc          3 of 3 items passed, 2256 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: frozen, rebuilt, faults, record

The goal reads ``1.2428e+07 (at most 1.246e+07)``. Setup +0.370 ns, hold
+0.041 ns, 237.25 mW, 9,430 synthesized cells and the drop (``VDD`` 0.18%,
``VDD_SW`` 0.72%, ``VSS`` 0.74%) equal the first recorded run's, so the
rewritten ``runs/signoff.csv`` did not change.

The mutant draw differed. This run set aside mutants 22, 26 and 30 by the
sign-off command's rule for changes that only reach a RAM's idle pins,
unused reads, the order of words or scan mode, and drew others in their
place, where the first recorded run had kept 30 (the dump collector's stage
0 ``part_q`` without its reset) as a survivor. It caught 27 of 30 (90%) and
17 of 20 (85%); the survivors are ``bist_done`` of slice 3, the reset of
slice 1's ``dump_valid`` isolation register and the clamp guard of the
table's coefficient writes, and in control logic the time-out guard, the
slice BIST's hold flag and bit 45 of the table's second stage. The
command's analysis of a survivor is limited in time on a design of this
size, so the same draw can end either way.
