Repairs of the drain, the collector, commands and the register port
====================================================================

Six faults of the top were found at its ports and in the RTL of its resets,
in the shared RTL and so in every line: a power-down that lost a dump a
slice had just begun, the rest of an aborted or dropped dump sent as a
packet, a ``COMMAND`` with a power bit and a BIST bit that started the BIST,
a request after ``reg_rst_n`` that was answered by the cut access, a reset of
either side that could split a register access, and ``smp_rst_n`` that could
change a word of the master table. The repairs went into the shared RTL
(commits ``d9dcb55`` and ``c6b6539``) and every line's patch was regenerated
against it, so each line was laid out again: the 1.0 top with release 1.1's
ECO on it, the 125 MHz top, the spared top with release 1.3's metal-only
ECO, and the tops of releases 2.0 and 2.1. No slice RTL changed, and the five
slice layouts rebuilt equal to their digests.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - Power-down 1 to 14 cycles after a dump pair's first sample beat
       loses the dump
     - ``DRAIN`` trusted a quiet count fed 14 cycles downstream of the
       slice's decision, and ended in its first cycle
     - ``DRAIN`` and ``BIST_DRAIN`` last at least 32 cycles before they
       trust the quiet count
   * - The rest of a dump aborted or dropped in part 0 is sent as a packet
     - 1,024 silent cycles cleared ``in_dump``, so the next part 0 beat
       started a dump
     - Silence aborts a collection but ends no dump. A dump starts only
       after the slice's part 1 beats or at its first beat after
       ``slice_reset``
   * - ``COMMAND`` 0x5, 0xD, 0x9 or 0xA starts a BIST
     - The BIST permissions tested bit 1 only, or no power bit
     - Either power bit refuses both BIST commands
   * - After ``reg_rst_n`` alone, the next request is answered by the cut
       access
     - The ``reg_clk`` side could not see that the ``smp_clk`` side still
       held the access
     - A busy level from the ``smp_clk`` side, synchronized without a reset,
       keeps new requests out until the old handshake has ended
   * - A reset of either side can split an access
     - The held request had a reset, and the acknowledge synchronizer that
       ``smp_rst_n`` clears fed every decision of the ``reg_clk`` side
     - The held request has no reset. The cleared synchronizer feeds only
       the request level, whose fall is the decision; ``reg_ack`` follows
       from it, and the read data loads through a second synchronizer that
       no ``smp_clk`` reset touches
   * - ``smp_rst_n`` can change a table word
     - The macro input registers were cleared asynchronously
     - Address and data have no reset. The enables are cleared by a
       two-flop copy of the reset that asserts on a clock edge, and while
       scan shifts by the reset pin

Two designs were tried before these and failed on the locked benches. The
first register port cleared its decisions through an extra reg_clk stage, as
a reset that asserts in step with ``reg_clk``. The locked bench's
``reset_sweep`` run then saw ``reg_ack`` rise one edge after ``smp_rst_n``
asserted (``reg_ack rose while smp_rst_n was asserted``, five offsets on
release 1.1), which the specification forbids, so the cleared synchronizer
had to stay and its fan-out had to shrink to one register. The first table
repair cleared the enables only through the copy of the reset. Release 2.1's
whole run then failed ``gatesim`` on its final netlist in the ``scan`` run
from all four starts (``slice 0 dump pair 16 channel 255: D -27152 ...``):
scan leaves test mode with ``smp_rst_n`` low one cycle before ``scan_en``
falls, the enables still held shifted values at the first functional edge,
and a macro wrote a random word. While ``scan_en`` is high a kit mux now hands
the enables' reset to the reset pin.

Tests before and after
----------------------

The hazard bench (test plan, *Hazard bench*) was written from the
specification by a writer other than the RTL's. On the RTL before the
repairs every run failed on every line, in Verilator and in the four-state
simulator. Through ``make hazard_runs`` on the sources of ``9028313``::

  BENCH FAIL DRAIN entered at cycle +1 from the dump pair's first beat: dump lost, no packet, DUMPS_DROPPED 0, DUMPS_ABORTED 0
  BENCH FAIL packet from pair 4, whose collection was aborted in part 0
  BENCH FAIL COMMAND 0xA in OFF: STATUS 0x00000401, expected 0x00000801
  BENCH FAIL reg_rst_n of 320 ns across a waiting TABLE_DATA read: TABLE_ADDRESS reads 0x378 after the write of 0x25a raised at the release

On release 1.1 offsets 1 to 14 lost the dump (at 14 it was counted as an
abort), and offsets 15 and 20 sent it; on 1.0 offsets 1 to 12 and 14 were
lost. After the repairs all four runs pass on every line's RTL, 0.5 to
1.4 s of Verilator time for all four together.

Faults 5 and 6 show in no simulation. The crossing search judges no
reset-domain crossing, so the own check ``reset_domains`` reads each top's
netlist (test plan, *Hazard bench*). On the 2.0 top's final netlist before
the repairs it found 132 faults: the acknowledge synchronizer cleared by
``u_smp_reset`` feeding 75 registers, 41 held registers with a reset, and 90
table pin registers with a reset that can change between clock edges. On
every repaired top it finds none.

The crossing entries for the register port and the resets gave reasons that
held at a reset's release only. Without the acknowledge synchronizer's entry
the crossing check failed on the 2.0 top before the repairs (``unlisted/func:
2 crossings with no [[crossing]] entry: u_smp_reset.second_stage (smp_clk) to
u_register_port.u_acknowledge_sync.sync_out (reg_clk)``). The entries now
give reasons that hold while a reset asserts, and the busy level joins the
handshake synchronizers. With them the check still fails on that top before
the repairs, since it has no busy level (``*busy_level: matches no
crossing``), and passes on every repaired top.

The locked benches of every line pass unchanged on the repaired RTL.

Layouts
-------

Every top was built again by its own flow from the repaired sources. The 1.0
top is release 1.1's start, and the ECO on it adds 922 cells and removes 139
of the 1.0 cells, with none moved (goals 1,000 and 150). Release 1.3's
metal-only ECO on the new spared top found no router access to the outputs
of two spare multiplexers once every other wire was held (``DRT-0073``), so
the ECO leaves ``spare_06_mux2_1_0`` and ``spare_04_mux2_1_0`` free and
routes 29 nets (goal 50). Release 2.1's hold ECO stage again adds one delay
cell.

Two tops needed a stage after routing. The repaired 125 MHz top missed setup
in scan capture at the slow corner, where ``smp_rst_n`` reaches two clock
gate enables at the far leaves of the reset tree::

  fail setup/capture/slow_1p08V_125C: -0.099456 ns (at least 0), smp_rst_n to u_readout_buffer.u_capture_gate1.u_cell/GATE; 2 of 6484 endpoints miss, by 0.1462 ns in all

A new stage (``grade/flow/reset_rewire.tcl``) moves the two gates' reset
inputs from 11 and 9 buffers below the bypass mux to the net two buffers
below it. Moved there directly, they loaded that net and pushed four
recovery checks and a third gate below zero (-0.081 ns); behind a buffer of
their own the capture mode's worst check is +0.006 ns. On release 2.1's
repaired top the flat timing missed hold at the fast corner by 0.017 ns at
``scan_in[18]`` into ``u_register_file.switching_pairs[10]``, which the
top's own run passed (+0.045 ns), so its hold ECO stage gained a second
delay cell there; flat hold is then +0.028 ns.

Sign-off
--------

Whole runs with ``--record`` on the layouts of ``70e5d71``, two or three
side by side at four to six threads. Every run passed. The slices' runs
reproduced every recorded figure.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup / hold (ns)
     - Power (mW)
     - Mutants, all / control
     - Top IR, ``VDD_SW`` / ``VSS``
     - Wall time
   * - ``radiometer_backend_eco`` (1.1)
     - +0.046 / +0.033
     - 206.90
     - 26 of 30 / 17 of 20
     - 0.60% / 0.63%
     - 31 min
   * - ``radiometer_backend_125`` (1.2)
     - +0.006 / +0.086
     - 224.26
     - 26 of 30 / 17 of 20
     - 0.65% / 0.68%
     - 24 min
   * - ``radiometer_backend_125_metal_eco`` (1.3)
     - +0.470 / +0.051
     - 225.38
     - 27 of 30 / 17 of 20
     - 0.65% / 0.69%
     - 22 min
   * - ``radiometer_backend_512`` (2.0)
     - +0.234 / +0.067
     - 236.92
     - 27 of 30 / 17 of 20
     - 0.72% / 0.74%
     - 29 min
   * - ``radiometer_backend_512_low_power`` (2.1)
     - +0.834 / +0.045
     - 231.40
     - 27 of 30 / 16 of 20
     - 0.70% / 0.72%
     - 37 min
   * - the five slices
     - as recorded
     - as recorded
     - as recorded
     - as recorded
     - 12 to 16 min

A release counts only the design's own bench for mutants, which alone
catches 24 of 30 on release 2.0's top, 25 on 1.1's and 1.2's and 26 on
1.3's and 2.1's (the bar is 26); the fault and hazard benches catch the
rest.

Release 1.1's ECO adds 904 cells and removes 139, moves none and reroutes
1,711 nets. Release 1.3's ECO adds, removes, moves and resizes nothing and
routes 29 nets. Over a whole integration the measurement configurations give
224.54 mW for release 2.0's top and 216.26 mW for release 2.1's. The largest
process took 7.1 GB.

The earlier whole runs of this work are not figures of the release: the first
run of release 2.1's top failed ``gatesim`` as above, the first run of the
125 MHz top failed ``slack``, and release 2.0's first run and release 2.1's
second passed on layouts that the table repair and the second hold cell then
replaced. Runs of release 1.3's ECO, 1.1's ECO and
the 125 MHz top on layouts that were later replaced were stopped.

Own checks
----------

Each line's own checks ran on its final layouts. Flat timing across the
hierarchy, worst over both corners and four modes:

.. list-table::
   :header-rows: 1

   * - Line
     - Flat setup / hold (ns)
     - IR, both levels at 1.25 times peak
     - Timing views against flat
   * - 1.1
     - +0.047 / +0.033
     - ``VDD_SW`` 0.83%, ``VSS`` 0.87%
     - 16.6 ps
   * - 1.2
     - +0.015 / +0.052
     - ``VDD_SW`` 0.92%, ``VSS`` 0.94%
     - 9.8 ps
   * - 1.3
     - +0.077 / +0.015
     - ``VDD_SW`` 0.92%, ``VSS`` 0.94%
     - 8.8 ps
   * - 2.0
     - +0.002 / +0.057
     - ``VDD_SW`` 0.99%, ``VSS`` 0.99%
     - 12.8 ps
   * - 2.1
     - +0.126 / +0.028
     - ``VDD_SW`` 0.96%, ``VSS`` 0.98%
     - 31.4 ps, over the 25 ps allowed

Every other own check of every line passed: clamps, reset domains,
TopMetal2 and top supply, four-state reset, BIST fault, scan shift, fault
runs and hazard runs on the RTL and on the final netlists, power cycles,
fault counters, views, abstracts and IR maps, and the slices' floorplan,
scan shift and view checks. Release 2.1's timing views differ from flat
timing by 31.4 ps at ``scan_out[15]`` (slow setup), as they did by 30.3 ps
before the repairs; the slice's scan-out path sets that figure.

CI on a fresh clone of ``70e5d71`` with an empty HOME passed all 72
checks in 16 minutes (986 s), the hazard runs and the reset-domain checks on
each line's synthesized top among them, beside three lines' own checks. The
own cases passed 41 of 41, the new case of ``reset_domains`` (a netlist with
all three faults) failing as it must.

Not run
-------

The spared top's own configuration passed later, at two threads beside
the runs below: setup +0.469 ns, hold +0.051 ns, 225.38 mW, mutants 26 of 30
and 17 of 20. The kit's extra DRC rules passed on the repaired tops of
releases 2.0 and 2.1 (``--only drc`` through their extra-rules
configurations, 90 minutes each) and were not run on the repaired 1.x tops.

A clean ``make signoff`` in a fresh clone at ``6708a1e``, with an empty build
folder and HOME, ended with status 0 in 110 minutes (6,606 s)::

  radiometer_slice_512: SIGNOFF PASS radiometer_slice_512: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  radiometer_backend_512: SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: lock, frozen, rebuilt, faults
  radiometer_slice: SIGNOFF PASS radiometer_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  radiometer_backend_eco: SIGNOFF PASS radiometer_backend_eco: 31 passed; not applicable: lock, rebuilt, faults
  radiometer_slice_125: SIGNOFF PASS radiometer_slice_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  radiometer_backend_125: SIGNOFF PASS radiometer_backend_125: 30 passed; not applicable: lock, frozen, rebuilt, faults
  radiometer_slice_125_spares: SIGNOFF PASS radiometer_slice_125_spares: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  radiometer_backend_125_metal_eco: SIGNOFF PASS radiometer_backend_125_metal_eco: 31 passed; not applicable: lock, rebuilt, faults
  layout digests: 20 of 20 equal, PASS
  == lowest available memory 12.7 GB at 07:14:44

Every record check passed, so each configuration repeated the figures of
the runs above. All 85 own checks and 41 own cases passed. The largest
process took 6.8 GB, with the extra-rules runs and the spared top's run
beside it. Release 2.1's two configurations are not yet in ``make
signoff``. The 1.0 top's extra rules, which kept six Slt.c.TM2
markers before, were not run on its repaired layout.
