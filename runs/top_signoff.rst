First whole sign-off of the top
===============================

We ran the sign-off command in full on the routed top (12,804 cells of its
own, four slices from the slice's signed-off views, 67.2% of the core) with
the kit's extra DRC rules left out, as the configuration says. It failed
four checks::

  FAIL  crossings    7 of 11 items passed
        fail unlisted/func: 2 crossings with no [[crossing]] entry: u_smp_reset.second_stage (smp_clk)
             to u_register_port.u_acknowledge_sync.sync_out (reg_clk)
        fail reset/smp_rst_n: in mode off, smp_rst_n to g_isolation[0].u_isolation.bist_fail_q: logic
             between stage 1 (g_isolation[0].u_isolation.bist_fail_q) and u_power_sequencer.slice_bist_failed[0] ...
  FAIL  gatesim      21 of 22 items passed
        fail final/test=scan,seed=11: ... slice 0 dump pair 16 channel 16: D 0 T 78282 XR 21940 XI 0,
             expected -6041 203756 -8603 933
  FAIL  ir           1 of 3 items passed
        fail drop/VDD_SW: 1.2161 % (at most 1), 13.1 mV at u_slice3 (3258.12, 824.04)
        fail drop/VSS: 1.2635 % (at most 1), 13.6 mV at u_slice3 (3258.12, 824.04)
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Slack (90 items over four modes and three corners), clocks, electrical,
constrained, exceptions, sdc, placement, routing, antenna, grid, macros,
power, equiv, rtl, bench, coverage and LVS passed.

Crossings
  The register port's acknowledge synchronizer on ``reg_clk`` is also
  cleared by the ``smp_clk`` reset. Its input is low whenever that reset
  releases, so the release cannot upset it; it is now listed with that
  reason. A second, larger fault came from synthesis: the test-mode bypass of
  each reset synchronizer, written as a multiplexer, was built of gates with a
  consensus term, through which the raw ``smp_rst_n`` reached every reset pin
  and clock-gate enable in functional mode. The bypass is now a kit mux cell
  behind the synchronizer's wrapper, and the top bench passes on it. In the
  ``off`` mode the clamps hold the isolation registers' inputs at 0, so the
  search takes them for stages of a reset synchronizer; that mode gets an
  entry of its own, and the reset tree is checked in ``func``. A run of the
  crossing check alone on the old layout with the new entries still fails on
  the consensus path, which only the new RTL removes.

Gate-level scan run
  The bench's ``scan`` run passes on the RTL and the synthesized netlist and
  fails on the final one. Seven channels of slice 0's first packet after the
  run read D and XI of 0, XR positive and T about half, which is what a gain
  of 0 gives. The gate simulation holds ``scan_en`` at 0 on the netlist,
  while the RTL run opens every clock gate during the bench's shift window.
  We have not found the cause yet.

IR drop
  The top's share of the drop is 1.0% at peak. VDD passes at 0.18%, but
  VDD_SW and VSS reach 1.22% and 1.26% under slice 3, the slice farthest
  from the west taps; its south taps land at the west end of its south edge,
  because the sample pins take the rest. This follows one earlier change to
  the grid (straps from 10 um at 50 um to 13 um at 40 um, which took the
  flow's own estimate from 2.13% to 1.55%).

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup slack, worst mode and corner
     - 0.265 ns
   * - Hold slack, worst mode and corner
     - 0.066 ns
   * - Power in the workload window
     - 205.7 mW, of which the slices and SRAMs 192.9 mW
   * - Static IR drop, VDD / VDD_SW / VSS
     - 0.18% / 1.22% / 1.26%
   * - Mutants caught
     - 25 of 30 (all), control passed
   * - LVS
     - pass

DRC (main deck) passed in 1,754 s and the levels check found the slice's
PASS on the same GDS. Not run: the kit's extra DRC rules and density rules.

After the mend
  The top rebuilt on the new RTL (12,325 cells) passed the checks that the
  mend touches, run alone::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 14 items passed (the one left was the pending row, now removed)
    PASS  electrical   37 of 37 items passed
    PASS  slack        90 of 90 items passed
    figures: period_ns=8.695 setup_slack_ns=0.33674 hold_slack_ns=0.073771

  The whole run has not been repeated on this layout.

Flat timing
  The project's flat timing of this layout with the slice's signed-off
  netlist and parasitics, one session a corner and mode, passed everywhere.
  The least margins::

    flat_timing slow func: PASS, setup 0.030 ns (across a slice boundary 0.429 ns), hold 0.159 ns
    flat_timing fast func: PASS, setup 2.307 ns (across a slice boundary 2.627 ns), hold 0.042 ns (across a slice boundary 0.119 ns)

Second whole run
----------------

Two changes went in before it. The reset bypass became a kit mux (above).
The gate-level ``scan`` run's wrong gains turned out to be the master table
itself: the top's chains pass through the registers that drive the macros'
pins, so every shift cycle wrote a random word into whichever macro those
registers enabled, and a few gains of slice 0 changed. The RTL run cannot
show this, because its registers do not shift. Every top macro is now idle
while ``scan_en`` is high. The top was rebuilt (12,606 cells) and the whole
command run again, with ``--record``::

  PASS  crossings    13 of 13 items passed
  FAIL  gatesim      22 of 23 items passed
        fail pending/final/test=scan,seed=11: nothing fails under the pending row ...: remove the row
  OPEN  ir           1 of 3 items passed
        fail drop/VDD_SW: 1.2161 % (at most 1), 13.1 mV at u_slice3 (3258.12, 824.04)
        fail drop/VSS: 1.2634 % (at most 1), 13.6 mV at u_slice3 (3258.12, 824.04)
  PASS  lvs          12 of 12 items passed, 1501 s
  OPEN  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed, 1733 s
  PASS  levels       1 of 1 items passed
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row radiometer_backend:record: remove the row
  SIGNOFF FAIL radiometer_backend (not signed off): 27 passed; failed: gatesim, record; open: mutants, ir

Both failures are pending rows that the run itself cleared, and both rows are
removed, so what stands open is the IR drop and the mutant bar. The project's
own checks on this layout: flat timing passes at both corners in all four
modes (least setup +0.341 ns slow, least hold +0.062 ns fast), clamps,
TopMetal2 spacing and the top supplies pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (crossings, gatesim, ir, mutants, record)
     - FAIL on two cleared pending rows; open ir, mutants
   * - Setup / hold slack
     - 0.265 / 0.066 ns
     - 0.292 / 0.072 ns
   * - Static IR, VDD_SW / VSS
     - 1.22% / 1.26%
     - 1.22% / 1.26%
   * - Power in the window
     - 205.7 mW
     - 205.6 mW
   * - Top cells placed
     - 12,804
     - 12,606

Third whole run: SIGNOFF PASS
=============================

The third run judged the top rebuilt on the slice of ``runs/slice_outline.rst``
(421 rows, 6 um supply pins, port buffers at the pins), with the VDD_SW and
VSS south taps under the slices' centres (``runs/top_grid_ir.rst``) and the
top bench's new runs (exact BIST length, table writes around the reload,
the cold antenna). The pending list was empty::

  PASS  slack        90 of 90 items passed
  PASS  ir           3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught
  PASS  lvs          12 of 12 items passed, 1650 s
  PASS  drc          3 of 3 items passed, 1948 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS radiometer_backend: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Verdict
     - open on ir and mutants
     - PASS
   * - Setup / hold slack
     - 0.292 / 0.072 ns
     - 0.646 / 0.089 ns
   * - Static IR, VDD / VDD_SW / VSS
     - 0.18% / 1.22% / 1.26%
     - 0.17% / 0.60% / 0.63%
   * - Mutants, all / control
     - 25 / 17 of 30 / 20
     - 26 / 17 of 30 / 20
   * - Power in the window
     - 205.6 mW
     - 206.6 mW
   * - Die (bounding box)
     - 9,323,464 um\ :sup:`2`
     - 9,323,464 um\ :sup:`2` (goal 9,350,000)
   * - Top cells placed
     - 12,606
     - 13,374

Four top mutants survive, each explained in the test plan: slice 3's BIST
ending early cannot be seen while all four slices run BIST in step, two
registers that lose their reset take 0 anyway during reset, and coefficient
writes that reach a slice while the clamps are closed are ignored or sent
again by the reload.

The project's own checks on this layout, run from the same build: flat
timing passes at both corners in all four modes (least setup +0.462 ns slow,
least hold +0.064 ns fast), clamps (452 clamps on one register), scan shift
through all 21 chains, the power cycle, TopMetal2 spacing and the top
supplies pass, and both levels' timing views lie within 13 ps of flat timing
(``runs/handoff_views.rst``).

Worst paths
-----------

The three worst setup and hold paths of each mode at the slow and fast
corners, from the run's timing reports (``scripts/worst_paths.py``). Across
all modes the hold margin is in writes into the readout buffer, whose clock
arrives early, and the setup margin in the capture mode's reset path to the
readout buffer's clock gates, which starts at ``smp_rst_n`` with half the
period as its input budget. In the functional mode the least setup slack is
a slice's scan output leaving by a top scan port, and next the clamp
enable's fan-out to the top's scan outputs. No path near the limit is held
by a long wire (over 30% of its delay in wires). The shift mode's setup
paths are register port data held across the clock boundary under their
maximum delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Start
     - End
     - Limited by
   * - capture
     - slow
     - setup
     - 0.646
     - ``smp_rst_n``
     - ``u_readout_buffer.u_capture_gate0.u_cell``
     - port budget
   * - capture
     - slow
     - setup
     - 0.663
     - ``smp_rst_n``
     - ``u_readout_buffer.u_capture_gate1.u_cell``
     - port budget
   * - capture
     - slow
     - setup
     - 0.955
     - ``u_slice1``
     - ``scan_out[7]``
     - slice boundary, port budget
   * - capture
     - slow
     - hold
     - 0.293
     - ``u_readout_buffer.write_data0[22]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - capture
     - slow
     - hold
     - 0.300
     - ``u_readout_buffer.write_data0[19]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - capture
     - slow
     - hold
     - 0.305
     - ``u_memory_bist.bist_pattern$_DFFE_PN0P_``
     - ``u_coefficient_table.u_table0.u_macro``
     - macro access
   * - capture
     - fast
     - setup
     - 2.645
     - ``smp_rst_n``
     - ``u_readout_buffer.u_capture_gate1.u_cell``
     - port budget
   * - capture
     - fast
     - setup
     - 2.655
     - ``smp_rst_n``
     - ``u_readout_buffer.u_capture_gate0.u_cell``
     - port budget
   * - capture
     - fast
     - setup
     - 2.781
     - ``u_slice3``
     - ``scan_out[15]``
     - slice boundary, port budget
   * - capture
     - fast
     - hold
     - 0.089
     - ``u_readout_buffer.write_data0[7]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - capture
     - fast
     - hold
     - 0.092
     - ``u_readout_buffer.write_data0[14]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - capture
     - fast
     - hold
     - 0.096
     - ``u_readout_buffer.write_data1[38]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer1.u_macro``
     - macro access
   * - func
     - slow
     - setup
     - 0.955
     - ``u_slice1``
     - ``scan_out[7]``
     - slice boundary, port budget
   * - func
     - slow
     - setup
     - 0.978
     - ``u_power_sequencer.clamp_open$_DFFE_PP0P_``
     - ``scan_out[13]``
     - clamp enable, port budget
   * - func
     - slow
     - setup
     - 0.982
     - ``u_power_sequencer.clamp_open$_DFFE_PP0P_``
     - ``scan_out[12]``
     - clamp enable, port budget
   * - func
     - slow
     - hold
     - 0.293
     - ``u_readout_buffer.write_data0[22]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - func
     - slow
     - hold
     - 0.300
     - ``u_readout_buffer.write_data0[19]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - func
     - slow
     - hold
     - 0.305
     - ``u_memory_bist.bist_pattern$_DFFE_PN0P_``
     - ``u_coefficient_table.u_table0.u_macro``
     - macro access
   * - func
     - fast
     - setup
     - 2.781
     - ``u_slice3``
     - ``scan_out[15]``
     - slice boundary, port budget
   * - func
     - fast
     - setup
     - 2.837
     - ``u_slice1``
     - ``scan_out[7]``
     - slice boundary, port budget
   * - func
     - fast
     - setup
     - 2.851
     - ``u_power_sequencer.clamp_open$_DFFE_PP0P_``
     - ``scan_out[12]``
     - clamp enable, port budget
   * - func
     - fast
     - hold
     - 0.089
     - ``u_readout_buffer.write_data0[7]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - func
     - fast
     - hold
     - 0.092
     - ``u_readout_buffer.write_data0[14]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - func
     - fast
     - hold
     - 0.096
     - ``u_readout_buffer.write_data1[38]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer1.u_macro``
     - macro access
   * - off
     - slow
     - setup
     - 0.985
     - ``u_stream_formatter.tag3[10]$_DFF_PN0_``
     - ``u_stream_formatter.queue[2][23]$_DFFE_PN0P_``
     - logic depth
   * - off
     - slow
     - setup
     - 0.986
     - ``u_stream_formatter.tag3[10]$_DFF_PN0_``
     - ``u_stream_formatter.queue[3][23]$_DFFE_PN0P_``
     - logic depth
   * - off
     - slow
     - setup
     - 0.992
     - ``u_stream_formatter.tag3[10]$_DFF_PN0_``
     - ``u_stream_formatter.queue[3][25]$_DFFE_PN0P_``
     - logic depth
   * - off
     - slow
     - hold
     - 0.293
     - ``u_readout_buffer.write_data0[22]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - off
     - slow
     - hold
     - 0.300
     - ``u_readout_buffer.write_data0[19]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - off
     - slow
     - hold
     - 0.305
     - ``u_memory_bist.bist_pattern$_DFFE_PN0P_``
     - ``u_coefficient_table.u_table0.u_macro``
     - macro access
   * - off
     - fast
     - setup
     - 2.935
     - ``scan_in[14]``
     - ``u_slice3``
     - slice boundary, port budget
   * - off
     - fast
     - setup
     - 2.961
     - ``scan_in[11]``
     - ``u_slice2``
     - slice boundary, port budget
   * - off
     - fast
     - setup
     - 2.974
     - ``scan_in[8]``
     - ``u_slice2``
     - slice boundary, port budget
   * - off
     - fast
     - hold
     - 0.089
     - ``u_readout_buffer.write_data0[7]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - off
     - fast
     - hold
     - 0.092
     - ``u_readout_buffer.write_data0[14]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer0.u_macro``
     - macro access
   * - off
     - fast
     - hold
     - 0.096
     - ``u_readout_buffer.write_data1[38]$_DFFE_PN0P_``
     - ``u_readout_buffer.u_buffer1.u_macro``
     - macro access
   * - shift
     - slow
     - setup
     - 6.765
     - ``u_register_port.held_write_data[5]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[5]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - slow
     - setup
     - 6.814
     - ``u_register_port.held_write_data[6]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[6]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - slow
     - setup
     - 6.827
     - ``u_register_port.held_write_data[7]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[7]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - slow
     - hold
     - 0.323
     - ``axis_tready``
     - ``u_stream_formatter.axis_tvalid$_DFFE_PN0P_``
     - port budget
   * - shift
     - slow
     - hold
     - 0.347
     - ``g_isolation[0].u_isolation.dump_data_q[95]$_DFF_PN0_``
     - ``g_isolation[0].u_isolation.pair_start_q$_DFF_PN0_``
     - logic depth
   * - shift
     - slow
     - hold
     - 0.356
     - ``u_dump_collector.g_stage[1].part_q$_DFF_PN0_``
     - ``u_dump_collector.last_part[1]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - fast
     - setup
     - 7.531
     - ``u_register_port.held_write_data[5]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[5]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - fast
     - setup
     - 7.547
     - ``u_register_port.held_write_data[6]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[6]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - fast
     - setup
     - 7.552
     - ``u_register_port.held_write_data[9]$_DFFE_PN0P_``
     - ``u_register_port.access_write_data[9]$_DFFE_PN0P_``
     - logic depth
   * - shift
     - fast
     - hold
     - 0.113
     - ``u_readout_buffer.capture0$_DFF_PN0_``
     - ``u_readout_buffer.buffer0_data[54]$_DFF_PN0_``
     - logic depth
   * - shift
     - fast
     - hold
     - 0.116
     - ``axis_tready``
     - ``u_stream_formatter.axis_tvalid$_DFFE_PN0P_``
     - port budget
   * - shift
     - fast
     - hold
     - 0.118
     - ``u_readout_buffer.capture1$_DFF_PN0_``
     - ``u_readout_buffer.buffer1_data[53]$_DFF_PN0_``
     - logic depth
