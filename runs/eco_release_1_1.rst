Release 1.1 as an ECO on the routed top
=======================================

Release 1.1 adds the regulator's fault response (specification, *Power
sequence*) to the signed-off top of release 1.0 as a functional ECO. The
1.0 RTL, benches and flow scripts stay as they are, so ``make`` rebuilds the
1.0 database, and ``make eco`` runs the ECO on it in stages, each with its
own database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - patched sources and synthesis with the 1.0 settings
     - ``eco/rtl.patch``, ``tools/synth.tcl``
     - ``synth.v``, 9,353 cells against 1.0's 9,006
   * - 1.0 scan chains, in order, with places
     - ``eco/flow/chains.tcl``
     - ``chains.tsv``
   * - target netlist: the new synthesis with the 1.0 scan flops and chains,
       the 82 new flops appended to the ``smp_clk`` chain that ends nearest
       to their module
     - ``eco/flow/target.tcl``
     - ``target.v``
   * - netlist update with every 1.0 cell locked, clock leaves, placement,
       repair, global route
     - ``eco/flow/netlist.tcl``
     - ``eco_1_netlist.odb``
   * - detailed route, antennas, fill
     - ``eco/flow/route.tcl``
     - ``5_route.odb``, ``frozen_removed.toml``
   * - the 1.0 top's finishing stage, unchanged
     - ``flow/radiometer_backend/finish.tcl``
     - ``6_final.*`` and the GDS with the slices merged

The netlist update pairs registers, blocks and ports by name and proves the
other nets equal where it can (it proved 353). It brought in 449 gates of the
new netlist, mended two signals with a few gates, moved 137 gate inputs and
removed 131 1.0 gates that the new netlist has no use for. The routing stage
writes those 131 names, which the sign-off's frozen placement allows, and
the stage fails if they differ from the committed ``eco/frozen_removed.toml``
(seen once, before that file existed). Each stage writes its counts against
the start into ``*.steps.tsv``:

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Moved
     - Setup (ns)
     - Hold (ns)
   * - netlist update
     - 687
     - 131
     - 0
     - -0.232
     - 0.076
   * - placement and clock leaves
     - 698
     - 131
     - 0
     - 0.454
     - 0.019
   * - repair and diodes
     - 948
     - 131
     - 0
     - 0.462
     - 0.062
   * - detailed route and fill
     - 948
     - 131
     - 0
     - not timed
     - not timed
   * - final, extracted
     - 948
     - 131
     - 0
     - 0.296
     - 0.101

Slack here is the flow's own (global-route estimates, then the finishing
stage's extraction), without the sign-off's derates. The fillers are taken
out for the placement and put back after routing, and are not counted.

Trials that decided a step
--------------------------

Time-out in the clamp register's cone
  The first RTL compared the cycles spent in ``REQUEST`` with
  ``256 * POWER_TIMEOUT - 1`` on every cycle. At placement the top read
  -0.98 ns, with ``u_power_sequencer.clamp_open`` at -2.33 ns and the
  ``POWER_FAULTS`` counters at -2.36 ns: the decrement and 24-bit compare
  fed the next state and so the clamp register. A compare of the upper 16
  bits alone still left the counters at +0.025 ns after extraction. The
  sequencer now takes ``POWER_TIMEOUT`` as it enters ``REQUEST`` and counts
  it down, so the end of the wait is a match with constants; a write while
  waiting applies to the next power-up, as the specification now says. The
  final layout has 1.51 ns at the clamp register's D pin.

Gates pairing by name
  Synthesis numbers its gates afresh, so one new gate took the name of an
  unrelated 1.0 gate and the update resized and moved that 1.0 cell. The
  target netlist now renames every new gate (``eco_`` prefix); 0 cells move.

Hold repair beyond the margin
  With a 0.05 ns margin, hold repair first padded the three new scan paths
  that needed it and then went on to 79 buffers on 1.0 paths into the
  readout buffers' SRAMs, which met hold at sign-off. With
  ``-hold_missed_only`` it adds two buffers, on the new paths alone.

Antennas
  The 1.0 flow's antenna repair with a 30% margin put jumpers into 162 nets,
  nearly all of them 1.0 nets that met the rule, and one of those jumpers
  split ``net4`` so that its Metal4 piece at ``u_slice2/scan_en`` read 249
  against 200 in the sign-off's antenna check, while the router's own check
  passed it (the slice's abstract carries no antenna figures for it). The
  repair now runs without the margin, and each rerouted net into a slice
  input gets a diode beside the pin (20 diodes). The antenna check passes and
  the nets rerouted fell from 1,850 to 1,700.

Fanout
  The new logic loads about 100 1.0 nets that already drove eight inputs,
  the Liberty fanout limit, and repair added 156 buffers for them. The new
  flops found no 1.0 clock leaf with room within 60 um, so they take 11 new
  leaf buffers, each a copy of the nearest leaf buffer on a parent net with
  room.

Targets
-------

The physical plan (*Release 1.1 on the routed top*) expected 250 to 450 cells, which is the size of the synthesis
delta (347 cells, 82 of them flops). The first complete trial added 928
cells by the sign-off's count: 82 flops, some 600 gates of the update
(which cannot share the new synthesis' structure with 1.0's gates and adds
inverters for polarity and ties for constants), 156 fanout buffers, 11
clock leaves and 2 hold buffers. The ECO's configuration sets its goals
from that trial with a margin of about 8% for the repairs that closing might
still need, and they have not been changed since: cells added at most
1,000, removed at most 150, moved 0, nets rerouted at most 2,000.

Whole sign-off run
------------------

The command ran in full on the ECO's configuration with ``--record``
(``signoff run signoff/radiometer_backend_eco.toml --record``, 47 minutes,
on the layout before the slits below) and gave SIGNOFF PASS, 31 checks
passed::

  PASS  frozen       8 of 8 items passed, 344 s
          note: placement: frozen.except allows 131 changes
  PASS  goals        6 of 6 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2881 s
  PASS  ir           3 of 3 items passed, 2238 s
  PASS  drc          3 of 3 items passed, 2746 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  SIGNOFF PASS radiometer_backend_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (third whole run)
     - Release 1.1 (ECO)
     - Target
   * - Cells added / removed / moved
     - none
     - 928 / 131 / 0
     - at most 1,000 / 150 / 0
   * - Nets rerouted
     - none
     - 1,700
     - at most 2,000
   * - Worst setup-type slack, all modes and corners
     - +0.646 ns
     - +0.212 ns
     - not negative
   * - Worst setup slack, functional mode
     - +0.985 ns
     - +0.383 ns
     - not negative
   * - Hold slack
     - +0.089 ns
     - +0.089 ns
     - not negative
   * - Power at the workload
     - 206.6 mW
     - 207.1 mW
     - none
   * - Static IR, VDD / VDD_SW / VSS
     - 0.17 / 0.60 / 0.63%
     - 0.17 / 0.60 / 0.63%
     - 1.0% at peak
   * - Standard cell area, top
     - 265,554 um2
     - 277,621 um2
     - none
   * - Wire length
     - 1,951,060 um
     - 2,039,010 um
     - none
   * - Mutants caught, all / control
     - 86.7% / 85%
     - 90% / 85%
     - 85% / 70%
   * - Line and branch coverage
     - passed
     - 99.3% / 98.0%
     - 90%

The worst setup-type check is now a recovery check in capture mode, from
the ``smp_rst_n`` pin through the test-mode bypass to the isolation
registers of slice 3 (+0.212 ns, 1.0 gave +0.728 ns there): the new flops'
reset pins joined the 1.0 reset buffers that serve those registers. The
worst functional path starts at the clamp register, whose output now also
reaches the collector's start and the reload (+0.383 ns into
``u_readout_buffer.write_data1[26]``).

TopMetal2 slits
---------------

The kit's extra DRC rules, run once on each level (runs record *The kit's
extra DRC rules*), flagged Slt.c.TM2 six times on the top of release 1.0:
the six south supply buses of the grid are 42.24 um tall, and TopMetal2
wider than 30 um in both directions needs slits. The ECO keeps the
TopMetal2 grid of its database, so the slits are drawn into the GDS alone,
on the kit's TopMetal2 slit layer, by ``eco/flow/slits.py`` after the
finishing stage: two rows of slits 2.8 um wide and at most 20 um long along
each bus, 8 um apart, 1 um inside the metal and 1 um clear of every TopVia2
cut. The script checks its own result against those rules (216 slits, 9.4%
of the buses' area, above the 6% slit density that the kit asks of plates
over 35 um) and fails on the 1.0 GDS, which has six plates holding a 30 um
square. The IR run reads the database, which has no slits; the slits narrow
each bus by 5.6 of 42.24 um over two thirds of its length, so the buses'
share of the drop grows by a few percent of itself, not counted.

Own checks on the ECO's layout
------------------------------

``make eco_checks`` ran on the final layout and on the whole run's
folder, and all 14 checks passed: clamps (452 on one register), TopMetal2
spacing and coverage and the top's supplies, the slits (0 plates over the
limit), the four-state reset, the BIST fault bench, the four fault runs of
the bench in the four-state simulator, the power cycle with and without a
fault, the fault counters, the scan shift through all 21 chains (chain 17
now 710 flops long), flat timing, the views and their abstract against
release 1.0's (equal), the timing views against flat timing, and the IR
maps. A few lines::

  flat_timing slow capture: PASS, setup 0.299 ns (across a slice boundary 0.554 ns), hold 0.245 ns (across a slice boundary 0.412 ns)
  flat_timing fast func: PASS, setup 2.617 ns (across a slice boundary 2.617 ns), hold 0.059 ns (across a slice boundary 0.113 ns)
  compare_view_timing: radiometer_backend slow_1p08V_125C setup: largest difference -13.0 ps at scan_out[11] (flat -1.226 ns, view -1.239 ns)
  at 1.25 times peak   VDD_SW               0.829%  2.00%
  at 1.25 times peak   VSS                  0.874%  2.00%

The 1.0 top bench, unchanged, also passes its twelve runs on the patched RTL
in the four-state simulator (``make bench_1_0_on_eco``), run separately
after the checks above. The incremental global route of the netlist stage
leaves 52 gcell edges over their adjusted capacity, all with free tracks,
and detailed routing ends with 0 violations.

Changed endpoints
-----------------

Worst setup (slow corner) and hold (fast corner) slack at the D pins of the
registers whose cones changed, from ``scripts/endpoint_slack.tcl`` on each
final layout with the finishing stage's extraction and no derates:

.. list-table::
   :header-rows: 1

   * - Registers
     - 1.0 setup / hold (ns)
     - 1.1 setup / hold (ns)
   * - ``u_power_sequencer.clamp_open``
     - 2.403 / 0.942
     - 1.510 / 1.089
   * - ``u_power_sequencer.power_request``
     - 3.926 / 0.482
     - 3.127 / 0.458
   * - ``u_power_sequencer.state`` (4)
     - 4.208 / 0.332
     - 3.528 / 0.443
   * - ``u_power_sequencer.pending_command`` (2)
     - 6.088 / 0.285
     - 3.605 / 0.358
   * - ``u_power_sequencer.slice_reset``
     - 4.193 / 0.412
     - 3.235 / 0.451
   * - ``u_power_sequencer.slice_bist_complete``
     - 3.863 / 0.334
     - 4.599 / 0.340
   * - ``u_power_sequencer.timeout_*`` (24, new)
     - none
     - 1.255 / 0.274
   * - ``u_power_sequencer.release_low_count`` (8, new)
     - none
     - 4.829 / 0.262
   * - ``u_power_sequencer.fault_release``, ``power_fault_ended`` (new)
     - none
     - 2.684 / 0.326
   * - ``u_register_file.power_*`` (48 new and the 2 power commands)
     - 4.807 / 0.326
     - 1.354 / 0.268
   * - ``u_register_port.acknowledge_data`` (32, the read multiplexer)
     - 2.025 / 0.263
     - 1.188 / 0.266
   * - ``u_dump_collector.state``, ``dump_aborted``, ``collection_aborted``
     - 3.811 / 0.282
     - 3.507 / 0.283
   * - ``u_coefficient_table.reload_*`` (12)
     - 4.493 / 0.258
     - 4.510 / 0.268

The clamp enable still reaches every clamp across the L in one cycle. The
clamp register's Q now also feeds the collector and the reload, so the worst
functional path of the sign-off run starts there (below).

.. image:: ../doc/images/eco_region.png
   :width: 600

The cells that the ECO added around the power sequencer and the register
file (``make eco_picture``): new flops red, gates orange, buffers yellow,
clock leaves blue, over the 1.0 cells in grey. Fanout buffers and the
diodes elsewhere on the die are counted above but lie outside this picture.
