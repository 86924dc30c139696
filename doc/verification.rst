Radiometer back end verification
================================

Two self-checking testbenches cover the design: ``radiometer_tb`` drives the
whole back end through its ports, and ``radiometer_slice_tb`` drives one slice
through the partition's ports. Both were written from the specification
(*Radiometer back end specification*) and the interface document
(*Radiometer back end interface*), without reference to the RTL's internals.
They take their expected values from two independent sources: the reference
model's cases under ``tests/cases/`` (*Reference model and test vectors*), and
a scoreboard of our own in ``tb/radiometer_tb_pkg.sv`` that recomputes the
slice arithmetic of the specification, section *Signal processing in a slice*,
for every beat that the bench drives.

How the top bench checks
------------------------

The bench plays four sample streams, one per slice, either from a reference
model case or from its own generator (full-scale noise, chain 2 a fixed
fraction of chain 1, a silent chain 1, or a small chain 2). Every beat goes to
the scoreboard of its slice, which keeps the products per pair and per
channel, so a packet can be checked against any dump pair. The dump pair of a
packet is the pair whose odd sweep was running when the header was first
presented, because the header may leave as soon as part 1 starts.

Gains change while slices integrate, by adaptation passes and by register
writes, and the bench cannot see from the ports in which beat a new gain
takes effect at the slice. We therefore open a window around each change (96
cycles either side of the first presentation of the stream word that caused
it, or the span of the register access). A beat of that channel inside the
window keeps both of its possible products, and a packet passes when one
ordering of old and new gain gives the observed sums. A window that overlaps
another one, or a gain that the bench does not know, marks the channel as
unchecked until a dump replaces its sums. Statistics, headers and status words
are always checked exactly.

The bench models the master table from its own register writes and from the
update rule of the specification, section *Adaptation*, applied to each packet
as it is received. After every packet with adaptation enabled it reads six
words of that slice's table (channels 0 and 255 and four random ones) through
the register port and compares them exactly.

The following checks run in every cycle of every run:

.. list-table::
   :header-rows: 1

   * - Interface
     - Rule
   * - Stream
     - ``axis_tvalid`` once high stays high with ``axis_tdata``,
       ``axis_tlast`` and ``axis_tuser`` stable until ``axis_tready``;
       ``axis_tvalid`` low while ``smp_rst_n`` is asserted; ``axis_tuser``
       only on the header and ``axis_tlast`` only on word 1028; header sync
       and sequence; cross blocks at most one word every two cycles; the cross
       imaginary block only after the last part 1 beat
   * - Register port
     - ``reg_ack`` low while ``reg_rst_n`` is asserted; no rising
       ``reg_ack`` while ``smp_rst_n`` has been asserted for a ``reg_clk``
       period; ``reg_rdata`` stable while ``reg_ack`` is high; every access
       acknowledged within 400 ``reg_clk`` cycles
   * - Regulator
     - ``power_request`` rises only while ``power_good`` is low, and falls
       only after ``power_good`` has risen (unless ``smp_rst_n``
       intervenes); no ``STATUS`` read shows the clamps open while the model
       has cut ``VDD_SW`` (halfway through its off delay)
   * - Phase switches
     - ``phase_switch[k]`` 64 beats into every pair of slice ``k`` equals the
       level that the specification, section *Phase switching*, gives that
       pair, and all four are low while the slices are off
   * - Power state
     - whenever a wait for ``ON`` or ``OFF`` ends, ``STATUS[6:4]`` (clamps
       open, ``accumulate_enable``, synchronized ``power_good``) reads all
       ones or all zeros
   * - All outputs
     - no unknown value on a stream control output or ``reg_ack`` after
       reset, which only the four-state simulator can show

The regulator model raises ``power_good`` a set time after
``power_request`` rises and drops it a set time after ``power_request``
falls: 2 us by default, 8 us both ways in the slow case, and 12 us to drop it
in the case of ``smp_rst_n`` with ``power_good`` still high.

Top bench runs
--------------

Every run starts with both resets asserted from time 0 for 400 ns, or for
exactly the minimum of 320 ns in ``resets``. A run prints ``BENCH PASS`` as
its last line only when no check failed. Runs that end with the traffic
stopped at a pair end also check that every dump that started was either sent
or counted in ``DUMPS_DROPPED``, and that ``DUMPS_SENT`` equals the packets
seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - case ``top_workload`` (16 pairs, phases 0, 4, 8, 12, switching every 3
       pairs, adaptation with ``mu`` 6), then full-scale noise on all four
       slices until each has sent two more packets, ``axis_tready`` high
     - every stream word of the case; every packet against the scoreboard;
       six table words after each pass; no dump dropped or aborted; dumps one
       integration apart; prints ``FIGURE stream_msps``,
       ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``
     - throughput, power window, R4 at the minimum length
   * - ``resets``
     - random start state, both resets at 320 ns from time 0; register
       map; ``smp_rst_n`` alone, ``reg_rst_n`` alone and both together, each
       at 320 ns while a packet streams
     - reset values and field masks of every register, unlisted addresses;
       a read of ``ID`` raised in the first ``reg_clk`` cycle after each
       reset; the table kept through ``smp_rst_n``; the stream and the
       registers kept through ``reg_rst_n``; packets exact after each
       restart
     - section *Resets*
   * - ``reset_sweep``
     - a write to ``INTEGRATION`` with ``smp_rst_n`` asserted in each
       ``smp_clk`` cycle of the transfer, then the same with ``reg_rst_n``
     - ``smp_rst_n``: the reset value if the host saw ``reg_ack`` before the
       reset, the written value if ``reg_ack`` came after the release, either
       if it came during the reset; ``reg_rst_n``: the old or the new value;
       the next write and read are correct; both outcomes of ``smp_rst_n``
       must occur in the sweep
     - section *Resets*, transfers between clocks
   * - ``power``
     - case ``top_power_cycle``, then a slow regulator (8 us) with table
       writes issued during the power-up and its reload, power-down and
       power-up 1 us apart, ``smp_rst_n`` with ``power_good`` still high
       followed at once by a power-up command, and commands that meet a
       sequence (power-up in ``ON``, power-down in ``OFF``, power-up then
       power-down during a power-down, power-down during ``REQUEST``); last,
       with adaptation off, table writes in ``OFF``, in ``REQUEST``, in
       ``RESET`` (raised as ``power_good`` rises), two raised during the
       reload (words 1 and 1022), one in ``RELEASE`` and one in ``OFF``
     - the case's stream; power-up waits for ``power_good`` to be seen low;
       the pending command in ``STATUS``; first packets after every restore,
       computed with the table as written during the reload; each command
       taken or dropped as the interface document's table of power commands
       says; the power state around each of the last writes (clamps closed
       for all but the reload's), and the first packet of every slice after
       each power-up exact with the written gains, before any later write
     - R1, R9, table writes that the reload carries
   * - ``overrun``
     - case ``top_overrun`` (15 pairs); phases 3 pairs apart; samples of
       slices 1, 2 and 3 stopped 100 beats into part 0 of a dump, then those
       of slice 0 100 beats into part 1, then a power-down
     - ``DUMPS_DROPPED`` grows; an abort in part 0 sends nothing, is not
       counted 900 cycles after the last beat and is counted 1,400 cycles
       after it; an abort in part 1 sends the packet with status 1 and its
       cross imaginary block only after the timeout; the power-down waits for
       the 1024-cycle timeout
     - R4, section *Readout buffer and stream*
   * - ``adaptation``
     - case ``top_adaptation_single``; slices 0 and 1 driven toward -2 and
       +2 from gains near them with ``mu`` 0; a register write and read of
       slice 2's table during its pass
     - saturation of the real part at ``0x8000`` and ``0x7FFF``; the written
       word ends up as written or as updated from the written value, never
       lost; a read during the pass returns the written word or one of its
       updates
     - R2 saturation, R5
   * - ``converge``
     - case ``top_adaptation_converge``; then chain 2 at 0.8 of chain 1 on
       slices 0 and 1, ``mu`` 1, from gain 1.0
     - the case's table; every pass exact; real gains end within 1.19 to
       1.31
     - R2
   * - ``phases``
     - 20 pairs, phases 1, 6, 11, 16, switching every 3 pairs, so dump pairs
       of slices 0, 2 and 3 are blanked; 1% gaps in the samples of slices 1
       and 3
     - every block of every packet, blanked-beat counts, phase switch levels
     - R3, R6, R8 (spacing)
   * - ``bist``
     - top BIST commanded by a write held through ``smp_rst_n``, with a
       power-up command written while it runs; top BIST after a table
       write; slice BIST with the slices on
     - the first is accepted, passes and leaves a power-up pending in
       ``OFF``; ``power_request`` rises in cycle 15,386 after the one in
       which ``smp_rst_n`` rose (the held write in cycle 5, the run from
       cycle 7 for exactly 15,378 cycles, then one cycle); the second is
       refused and keeps the table; the slice run passes and packets after
       its reload are exact
     - the BIST rule found while applying the review, R1 after BIST, the
       run lengths of section *Memory BIST*
   * - ``stall``
     - ``axis_tready`` high in 70% of cycles at random, adaptation on,
       switching register 1 (which acts as 2)
     - stream rules under stalls; packets exact; dumps sent plus dropped
       equal the dumps started
     - section *Readout buffer and stream*
   * - ``cold``
     - antenna colder than the reference on slices 0 and 1 (independent
       noise of 2 and 14 a component, chain 1 0.5 dB hotter, chain 2 10
       degrees late and inverted by the phase switch), switching every 2
       pairs, adaptation with ``mu`` 1 from gain 1.0, nine passes
     - every pass exact; seven table words of each slice within 16,300 to
       17,900 (real) and -4,200 to -1,500 (imaginary), and their imaginary
       mean within -3,600 to -2,000, around the nulling gain of 17,092 and
       -3,014
     - R2, the sign of the imaginary update with a negative difference sum
   * - ``scan``
     - ``smp_rst_n`` and then ``reg_rst_n`` (with ``reg_ack`` high) in
       capture mode; scan shift (``test_mode`` and ``scan_en`` high, both
       clocks at 40 ns) with the slices off, then with the slices on, a reset
       after each
     - the pins reset the logic with the synchronizers bypassed
       (``INTEGRATION`` back to 16, ``reg_ack`` low at once);
       ``power_request`` constant; slice chain outputs at the top stay 0
       behind closed clamps, and never fall back to 0 while ones are shifted
       through open clamps; the design works after the reset
     - R7

The random channel order of the generated traffic repeats the last channel
of a sweep as the first of the next one in a quarter of the sweeps, which
covers one channel on consecutive beats (R8) at the top as well.

Top bench runs of release 1.1
-----------------------------

The ECO's top bench is ``radiometer_tb`` with ``eco/tb_top.patch`` applied by
``make eco_source``, and ``eco/design.json`` runs it on the ECO's sources. It
keeps the twelve runs of release 1.0 with their seeds and adds four. The new
runs check the power sequence to the cycle against the reference model's case
``top_power_faults``, whose rows the model's cycle model of the sequencer
(``model/power_model.py``) computes, and the stream of a dump cut by a fault
against the case ``top_fault_collection`` (*Reference model and test
vectors*). Each of them ends with a normal power-up whose packets match the
scoreboard in every channel.

In the new runs the regulator model works at negedges. It raises
``power_good`` 230 cycles (2 us) after ``power_request`` rises and drops it 230
cycles after the request falls, so that a run can place the pin to the cycle.
A trip drops ``power_good`` at once and takes the rail 60 ns later, which
keeps the rule that ``power_good`` falls at least 50 ns before the slice
outputs go bad. A latching trip holds until the request has been low for 2 us.

The clamps cannot be seen at the ports in RTL simulation, because the slice
scan outputs are tied to 0 there. The bench therefore reads the clamp edge from
``power_request``: ``CLAMP`` and ``SLICE_RESET`` last one cycle each, so the
request falls exactly two cycles after the clamp register. A monitor follows
``power_good`` through two ``smp_clk`` edges, as the block's synchronizer does,
and checks in every run, the 1.0 runs included:

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Fault
     - once ``power_good`` has been seen high after the request rose, a low
       synchronized value means a fault, and ``power_request`` must be low
       three cycles later (the clamps closed within three edges of the pin)
   * - Time-out
     - in ``REQUEST`` the request falls only by the time-out, exactly
       ``256 * POWER_TIMEOUT`` cycles after it rose (the value written before
       it rose), never with ``POWER_TIMEOUT`` at 0, and always then unless
       ``power_good`` was seen high in the last cycle
   * - Release wait
     - after a fault or a time-out the request rises again only two cycles
       after the 256th consecutive cycle with ``power_good`` seen low, counted
       from the fall

Without a fault and with ``POWER_TIMEOUT`` at 0 none of these rules can fire,
so they leave the 1.0 runs as they were. The handshake check of release 1.0
("``power_request`` falls only after ``power_good`` rose") now excuses a fall
that the monitor explains as a fault or a time-out.

Register accesses that must meet the fault's cycle are launched at a fixed
phase of ``reg_clk`` to ``smp_clk`` (a reference ``reg_clk`` edge 0.8 to
1.2 ns after an ``smp_clk`` edge, and the request at the next one), so the
block makes every such access the same number of cycles after the reference
edge. The bench measures that number from a power-up written in ``OFF``, which
the model gives as raising ``power_request`` three cycles after the write,
and checks that two measurements agree. A run then drops ``power_good`` so
that the fault's cycle falls at a chosen offset from the access.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``fault_states``
     - ``power_good`` falls in ``ON`` with traffic, in ``DRAIN`` and
       ``BIST_DRAIN`` after the last collection of a drain, in ``RESET``
       about 30 cycles after ``power_good`` rose, twice in ``RELOAD`` (the
       first seen in ``STATUS``) and 2,000 cycles into ``BIST``; a power-up is written 40 cycles after each pin;
       after the first fault in ``RELOAD`` slice 0's first eight table words
       are rewritten while the slices are off; a slice BIST before the fault
       in ``BIST_DRAIN`` and one at the end
     - for each state the model's cycles: request low 5 cycles after the pin
       and up again 262 cycles after it, ``STATUS`` in ``RELEASE`` 150 cycles
       after the pin (state, clamps, ``accumulate_enable``, synchronized
       ``power_good``, pending command, ``STATUS[14]``); one loss in
       ``POWER_FAULTS`` and no time-out; ``BIST_STATUS`` run done cleared by
       the faults in ``BIST_DRAIN`` and ``BIST`` and kept otherwise, fail
       bits kept; a table read made just after the fault in ``RELOAD`` takes
       at most 12 cycles more than one in ``OFF`` (the reload has stopped);
       the packet after each restart exact, with the rewritten words, so the
       reload started again from word 0; ``STATUS[14]`` clear in ``ON``; a
       later slice BIST passes
   * - ``fault_collection``
     - case ``top_fault_collection`` (four segments of the
       ``top_power_cycle`` schedule with adaptation on): ``power_good`` falls
       100 beats into part 0 of a dump of slice 1 in the first segment and
       100 beats into part 1 of a dump of slice 2 in the third, the samples
       stop there, and the next segment starts with a power-up from ``OFF``;
       the last segment ends with a power-down and one more power-up
     - every stream word that the model marks exact, the counters
       (``DUMPS_ABORTED`` 2) and the final table; no packet for the part 0
       cut; the part 1 packet flagged aborted, each of its rows whose part 1
       beat was presented 40 cycles or more before the pin equal to the
       scoreboard, and its cross imaginary block out before the 1024-cycle
       silence time-out could have ended it; after each fault ``OFF``
       without a command, the buffer free and ``STATUS[14]`` set; the
       power-downs after the restarts complete
   * - ``timeout``
     - a regulator that answers after 300 us with ``POWER_TIMEOUT`` at its
       reset value; with ``POWER_TIMEOUT`` 1, ``power_good`` rising in cycle
       253, 254 or 255 of ``REQUEST`` and not at all; with
       ``POWER_TIMEOUT`` 4, a latching trip in ``ON`` with a power-up written
       40 cycles after the pin; ``POWER_TIMEOUT`` lowered from 4 to 1 in
       cycle 300 of ``REQUEST``, then one more wait
     - ``REQUEST`` held 260 us in and ``ON`` reached without a time-out;
       rising in cycle 253 wins (no fall, ``ON``), in 254 and 255 the
       time-out takes the request down in cycle 256 and the stale
       synchronizer output does not end ``RELEASE`` (request up again in
       cycle 745 with a power-up pending; 513 without ``power_good``); one
       time-out counted each; the latching regulator sees the request low
       for 257 cycles and powers up again without a time-out; the wait in
       which ``POWER_TIMEOUT`` is lowered keeps its value and times out in
       cycle 1024, and the next one in cycle 256
   * - ``fault_commands``
     - two calibrations of the timed access, then with the fault's cycle 2
       cycles after to 3 cycles before the access: a ``STATUS`` read, a
       ``POWER_FAULTS`` read, a power-up and a slice BIST command (each after
       a completed slice BIST); a ``TABLE_DATA`` write launched as a command
       that would reach the sequencer in the fault's cycle; ``smp_rst_n`` in
       ``CLAMP`` and 100 cycles into
       ``RELEASE``
     - each value against the model's row: ``STATUS`` reads ``ON`` with
       ``power_good`` high, then low, then ``CLAMP``, ``SLICE_RESET`` and
       ``RELEASE`` with ``STATUS[14]``; ``POWER_FAULTS`` counts from the
       cycle after the fault's; a power-up that reaches the sequencer in the
       fault's cycle or before is dropped and a later one kept; a slice BIST
       command that reaches the sequencer before the fault's cycle starts
       ``BIST_DRAIN`` and is abandoned, one that reaches it in the fault's
       cycle or the next clears run done without a run, and a later write is
       refused with run done kept; the table write is kept and reloaded;
       after ``smp_rst_n``
       ``POWER_FAULTS``, ``POWER_TIMEOUT`` and ``STATUS[14]`` read 0 and a
       power-up works

Changes that the patch makes to the 1.0 runs:

* ``resets`` checks address 0x0E as ``POWER_FAULTS``, not as an unlisted
  address: a write is ignored and it reads 0. It also writes all ones to
  0x0F, expects 0xFFFF, and writes 0 back. After each reset it reads
  ``POWER_FAULTS`` and ``POWER_TIMEOUT`` as 0 and ``STATUS[14]`` as 0 (the
  ``STATUS`` mask is 0x4EB0 instead of 0x0EB0).
* In every run the monitor above checks the power sequence, and the 1.0
  handshake check excuses a fall of ``power_request`` that a fault or a
  time-out explains.
* A reference model case may have more than two segments and a fault line
  for each. The 1.0 cases have two segments at most and no fault, so they
  are played as before.

The new runs simulate 0.8 to 1.5 ms each. In the sign-off bench check they
took 6.0 s together and all sixteen runs 21.9 s, within the 30 s of
``design.json``. They also pass in the four-state simulator.

These runs leave some things open. A design that closed the clamps late but
dropped the request on time would pass, since the clamps are read from
``power_request`` only; the own power-cycle bench checks the clamps
themselves on the netlist. The timed accesses rely on the model's reading
that a command reaches the sequencer one cycle after its write and a pending
power-up raises the request two cycles after that; a design in which both
move by a cycle passes the calibration but fails the sweep. Rows of a packet
cut in part 1 whose beat came less than 40 cycles before the pin are not
checked, and unwritten rows are only counted, because the interface document
says that they hold older data without fixing which. ``POWER_TIMEOUT`` is
tried at 1 and 4 only, and a raising write during ``REQUEST`` is not tried.
Counter saturation is left to the own bench.

Slice bench runs
----------------

The slice bench plays the reference model's slice cases exactly as the
reference model document describes (reset, coefficient load, line 0 520
cycles after the release) and compares every cycle with ``dump_valid`` high,
all 105 bits, with the next expected dump beat. It also counts ``pair_start``
cycles and checks that each pulse is one cycle long.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Covers
   * - ``basic``, ``hazard``, ``phase``, ``gain``, ``statistics``, ``restart``
     - the case ``slice_NAME``
     - arithmetic, R8 (``hazard``), R6 (``phase``), R2 gains of exactly -2 and
       2 - 2^-14 (``gain``), clip count saturation (``statistics``), silent
       dump over stale sums (``restart``)
   * - ``bist``
     - two BIST runs right after ``slice_reset``, the second with a
       ``bist_start`` in its middle, then the coefficient load and
       ``slice_basic``
     - ``bist_done`` and ``bist_fail`` low after ``slice_reset``;
       ``bist_done`` falls and rises, ``bist_fail`` low, each run exactly
       12,842 cycles from the one with ``bist_start`` high, the extra start
       ignored, clearing after BIST
   * - ``clear``
     - ``slice_basic`` cut by ``slice_reset`` three quarters in, then played
       again from its start, from a random start state
     - clearing after ``slice_reset`` in mid-traffic
   * - ``workload``
     - full-scale noise at one beat a cycle, 4 pairs, phase 1, ten
       integrations, checked by the bench's own scoreboard
     - throughput and the slice's power window

Running
-------

The sign-off bench check builds each bench in Verilator with ``--binary
--timing`` and runs it from the project's root once per plusargs entry,
adding ``+period_ns=8.695``. The bench applies that period to ``smp_clk``,
keeps ``reg_clk`` at 40 ns, and reads its cases with ``$readmemh``. The runs
and their seeds:

.. list-table::
   :header-rows: 1

   * - Bench
     - Plusargs entries
   * - ``radiometer_tb``
     - ``+test=workload +seed=1``, ``+test=resets +seed=2
       +verilator+rand+reset+2 +verilator+seed+2``, ``+test=reset_sweep
       +seed=3``, ``+test=power +seed=4``, ``+test=overrun +seed=5``,
       ``+test=adaptation +seed=6``, ``+test=converge +seed=7``,
       ``+test=phases +seed=8``, ``+test=bist +seed=9``, ``+test=stall
       +seed=10``, ``+test=scan +seed=11``, ``+test=cold +seed=12``
   * - ``radiometer_slice_tb``
     - ``+test=basic +seed=1``, ``+test=hazard +seed=2``, ``+test=phase
       +seed=3``, ``+test=gain +seed=4``, ``+test=statistics +seed=5``,
       ``+test=restart +seed=6``, ``+test=bist +seed=7``, ``+test=clear
       +seed=8 +verilator+rand+reset+2 +verilator+seed+8``, ``+test=workload
       +seed=9``

Both benches list ``tb/radiometer_tb_pkg.sv`` before their own file, and
both read ``tests/cases/``. The same benches run unchanged in the four-state
simulator (see ``tools/``), where the memories and every register without a
reset start unknown. The plusarg ``+error_limit=N`` prints more
than the first 40 errors when a run is being debugged.

Own benches of release 1.1
--------------------------

Two own testbenches cover the regulator's fault response where the sign-off
benches cannot reach. Both run on the ECO's sources, the 1.0 files with the
patches in ``eco/`` applied by ``make eco_source``.

``tb/power_counters_tb.sv`` (``make power_counters``) checks that both fields
of ``POWER_FAULTS`` saturate. It runs the patched RTL with the kit's SRAM
models in the four-state simulator. Counting 65,535 events through the ports
would take hours, so while the sequencer is in ``OFF`` the bench deposits
65,532 into the register file's loss counter and 65,533 into its time-out
counter (``power_losses`` and ``power_timeouts``) and reads them back. It then
drops ``power_good`` five times (once in ``RESET``, once in ``RELOAD``, three
times in ``ON``) and lets five power-ups time out with ``POWER_TIMEOUT`` at 1,
reading ``POWER_FAULTS`` after each event. Each field must stop at 65,535
while the other keeps its value, and ``STATUS[14]`` must read 1 in ``OFF``
after every event and 0 in ``ON``. A write to ``POWER_FAULTS`` must leave
both fields alone, and ``smp_rst_n`` must clear them. The last line is
``POWER_COUNTERS PASS`` or ``POWER_COUNTERS FAIL``.

``tb/power_cycle_tb.sv`` takes a fault case with ``+fault``. After the power
cycle of the 1.0 run, the bench reads the whole master table, plays the second
segment until the first dump of a slice has sent 128 part 0 beats, and drops
``power_good`` there. 50 ns later the slice outputs go unknown and the slice
RAMs lose their contents, as a collapsing rail would leave them. The clamps
must be closed by the third ``smp_clk`` edge after ``power_good`` falls. From
the collapse until the slices are powered again, no known bit of a top
register or output may become unknown and no clamp may be open. The sequence
must reach ``OFF`` with ``STATUS[14]`` set and one loss in ``POWER_FAULTS``,
and the table must read exactly as before the fault. After a new power-up the
second segment must give the model's stream, counters and final table exactly,
with ``DUMPS_ABORTED`` one above the model's count for the collection that the
fault aborted. ``make power_cycle_eco`` runs the bench with and without
``+fault`` on the slice's final netlist and the ECO's final top netlist.

Each bench is also run on a bad input, on which it must fail:

.. list-table::
   :header-rows: 1

   * - Bench
     - Bad input
     - Failure
   * - ``power_counters``
     - ``+no_preset``, so the counters start from 0
     - ``POWER_FAULTS`` reads far below the top, ``POWER_COUNTERS FAIL``
   * - ``power_cycle_eco``, fault run
     - the 1.0 top netlist, which keeps the clamps open after the fault
     - a top register becomes unknown while the slices are off
   * - ``eco_fault_runs``, the bench's four fault runs in the four-state
       simulator
     - the 1.0 RTL
     - each of the four runs ends with ``BENCH FAIL``
   * - ``eco/flow/slits.py --check-only``
     - the 1.0 top's GDS, without slits
     - six TopMetal2 plates hold a 30 um square

These runs leave some paths open. The presets are deposited, so only the two
lowest bits of each counter toggle and the carries above them are not
exercised. The netlist run places one fault, in ``ON`` and in part 0 of a
dump, so faults in other states, in part 1 of a dump or during a reload, and
the time-out, are not simulated on a netlist. The gate simulation has no
delays, so it counts the three edges but says nothing of the clamp net's
delay, which the timing run covers.

Bench of the 125 MHz grade
--------------------------

The 125 MHz grade (specification, *The 125 MHz grade*) is checked with
release 1.1's benches and one more patch, ``grade/tb.patch``, which ``make
grade_source`` applies after the ECO's patches to the copy in
``build/grade/source/tb``. ``grade/design.json`` runs the top bench's twelve
runs on the grade's sources, and the configuration ``radiometer_backend_125``
adds the fault runs as a second bench. The sign-off adds ``+period_ns=8.0``
to every run. The slice bench is unchanged, since it already takes its
period from ``+period_ns`` and has no other clock.

The patch removes no check. These are the checks that it changes:

.. list-table::
   :header-rows: 1
   :widths: 25 18 22 35

   * - Check
     - Release 1.1
     - 125 MHz grade
     - Reason
   * - Release wait of the power sequence monitor: the request rises again
       only after the synchronized ``power_good`` has been low for this many
       consecutive cycles
     - 256 cycles
     - 279 cycles
     - the grade's wait in ``RELEASE``. ``fault_commands`` reads the
       outcome of a command that meets the fault 50 cycles after this wait,
       as the model does, so its wait moves with it.
   * - Latching regulator of ``timeout``: the trip clears once the request
       has been low for
     - 2 us
     - 2.226 us
     - the integration notes require the regulator to recognize a low of
       2.226 us (*Regulator faults*). With 2 us the run would accept the
       256-cycle wait, which is only 2.048 us at 8.000 ns (review G3).
   * - Cycles and register values expected in the fault runs
     - case ``top_power_faults``
     - case ``top_power_faults_125``
     - the reference model with the grade's wait. The request rises again
       285 cycles after the pin instead of 262, the latching trip keeps it
       low for 280 cycles instead of 257, and after a time-out it rises in
       cycle 768 of the request with a power-up pending (745 before) or 536
       without ``power_good`` (513).
   * - Timed register access
     - a reference ``reg_clk`` edge 0.8 to 1.2 ns after an ``smp_clk``
       rise, cycles counted from the reference edge
     - the edge that takes the request at least 1 ns from both ``smp_clk``
       edges, cycles counted from that edge, which must come in the
       predicted cycle
     - at 8.000 ns a 40 ns ``reg_clk`` is exactly five ``smp_clk`` periods,
       so every ``reg_clk`` edge falls 5.8 ns after a rise and the old
       window never came. ``fault_commands`` ended on the watchdog (review
       G1).

The timed access raises ``reg_req`` at the ``reg_clk`` edge after a
reference edge, and the register port's ``reg_clk`` side takes it one edge
later. When that edge is at least 1 ns from an ``smp_clk`` edge, the next
``smp_clk`` edge is the first to see the request, so the block makes the
access a fixed number of cycles after the cycle of that edge, whatever the
phase. Both calibrations give 3 cycles in every run at 8.000 ns. The same
margin is kept from the falling edge, at which the regulator model and the
power sequence monitor act. A fault may have to be placed before the
request is taken, so the bench predicts that edge's cycle at the reference
edge from the two periods and then checks it at the edge itself. Reference
edges within 0.5 ns of an ``smp_clk`` rise are skipped, because there the
cycle count could be read on either side of the rise. The run prints how
many phases, to 0.1 ns, its timed accesses met.

``reg_clk`` runs at 40.0 ns unless ``+reg_period_ns`` gives another period.
The runs that time register traffic against ``smp_clk`` take periods that
are not a multiple of 8 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Run
     - ``reg_clk``
     - Why
   * - ``reset_sweep``
     - 42.7 ns
     - each step of the sweep starts its write at another phase of
       ``smp_clk``, so the resets meet the transfer at many alignments, not
       one
   * - ``fault_commands +seed=16``
     - 41.3 ns
     - the timed accesses and the calibrations meet ``smp_clk`` at 14
       phases
   * - ``fault_commands +seed=17``
     - 40.0 ns
     - the review's failing case, in which every ``reg_clk`` edge has one
       phase (5.8 ns after a rise), which the new rule must accept
   * - every other run
     - 40.0 ns
     - the specified ``reg_clk``, which the sign-off requires some run to
       apply

Both other periods are longer than 40 ns, so ``reg_clk`` stays within its
25 MHz rating. Past a multiple of 8 ns they leave 2.7 ns and 1.3 ns, which
share no factor with 8 ns in steps of 0.1 ns, so successive edges take 80
phases 0.1 ns apart before one repeats. With the bench's start offsets
(``smp_clk`` from 1.3 ns, ``reg_clk`` from 7.1 ns) no edge comes closer than
0.05 ns to an ``smp_clk`` edge, so neither simulator has to order two clock
edges at one time. The specification's minimum reset of 320 ns is eight
``reg_clk`` periods at 40 ns, so with a slower ``reg_clk`` the bench holds
each reset for eight of its periods (341.6 ns and 330.4 ns). The minimum
itself is tried in ``resets``, at 40 ns.

One change is to the stimulus. In ``timeout`` the race in which
``power_good`` rises in cycle 253 of ``REQUEST`` wins, and the packet that
follows is checked. At 8.000 ns that packet was compared a sweep off
(``slice 0 dumped in pair 1, counter 1, phase 0`` and 256 channels
different), with release 1.1's bench on release 1.1's RTL as well. The race
loop wrote its power-up command with slice 0's samples still running, so
the slice began counting sweeps at a marker that came after
``slice_reset`` but before the bench restarted its scoreboard. Whether an
odd number of markers fell in that gap depends on the period. The loop now
stops the samples before the command, as every other power-up of the bench
does.

The own benches take the ``smp_clk`` period as a plusarg. Without it they
run as in release 1.1 (8.695 ns, split 4.347 and 4.348 ns, or a half period
of 4.3475 ns that the simulator rounds to 4.348 ns), and their logs at that
period equal release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench
     - Plusargs
   * - ``radiometer_tb``
     - ``+test=``, ``+seed=``, ``+period_ns=``, ``+reg_period_ns=``,
       ``+error_limit=``
   * - ``xcheck_tb``
     - ``+period_ns=``
   * - ``scan_shift_tb``
     - ``+period_ns=``, the functional ``smp_clk`` before test mode (the
       shift clock stays at 40 ns)
   * - ``bist_fault_tb``
     - ``+period_ns=``, ``+no_fault``
   * - ``power_counters_tb``
     - ``+period_ns=``, ``+no_preset``
   * - ``power_cycle_tb``
     - ``+period_ns=``, ``+fault``, ``+case=``

Runs of the grade's bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's bench was run at 8.000 ns on the grade's RTL, in the
four-state simulator and by the sign-off, whose bench check takes the twelve
runs and whose coverage and mutant checks take all seventeen:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - The twelve runs of ``grade/design.json`` and the five fault runs,
       four-state simulator, ``+period_ns=8.000``
     - all 17 ``BENCH PASS``. ``fault_commands`` calibrates to 3 cycles at
       41.3 ns and at 40.0 ns, with 14 phases and 1. ``reset_sweep`` takes
       38 cycles for a write and sees 14 writes finished before the reset,
       20 held through it and 5 acknowledged during it
   * - The same 17 runs at ``+period_ns=8.695``
     - all ``BENCH PASS``
   * - Sign-off ``lock,design,bench``, top
     - ``PASS``, ``bench_stream_msps=250``, the twelve runs in 14.7 s of
       simulation; ``reg_clk``: "the runs applied 40.0, 42.7 ns"
   * - Sign-off ``design,bench``, slice
     - ``PASS``, ``bench_stream_msps=250``
   * - Sign-off ``coverage,mutants``, top, with the fault runs
     - lines 99.3%, branches 98.0%; mutants 27 of 30 and 17 of 20 in
       control logic
   * - Sign-off ``coverage,mutants``, slice
     - lines 98.5%, branches 96.5%; mutants 29 of 30 and 18 of 20 in
       control logic
   * - ``xcheck_tb``, ``bist_fault_tb`` and ``power_counters_tb`` on the
       grade's RTL, ``+period_ns=8.0``
     - ``XCHECK PASS``, ``BIST_FAULT PASS``, ``POWER_COUNTERS PASS``
   * - ``scan_shift_tb`` (top) and ``power_cycle_tb +fault`` on release
       1.1's final netlists, ``+period_ns=8.0``
     - ``scan_shift: PASS`` (21 chains), ``power_cycle: PASS``, run before
       the grade's netlists existed
   * - ``make grade_checks`` and ``make grade_slice_checks`` on the grade's
       final netlists of both levels, ``+period_ns=8.000``
     - ``scan_shift: PASS`` on the top (21 chains) and on the slice (4
       chains); ``power_cycle: PASS`` without and with ``+fault``, 2,676 of
       2,676 top register bits known when the clamps closed; the five fault
       runs of the top bench ``BENCH PASS``

The surviving mutants of the top are release 1.1's six (*Misses and
weaknesses*). The slice's three are the cross RAM's read enable reset to 1,
a read during ``slice_reset`` that no output uses, bit 15 of the pair
counter's increment stuck at 0, which only integrations of at least 32,768
pairs reach, and a BIST compare that never fails. The own benches catch two
of them at 8.0 ns on copies of the grade's RTL. ``power_counters_tb`` fails
on the time-out guard stuck at 1 (``the unit count reads 65534 after 600
cycles in REQUEST``), and ``bist_fault_tb`` on the compare (``slice BIST
failure bits 0000, expected the stuck bit in slice 2 only``).

The grade's ``timeout`` run was also run on release 1.1's RTL, whose wait
is 256 cycles, where it must fail. At 8.000 ns it ends with ``BENCH FAIL``
and 13 errors, among them::

  power_request rose in cycle 77372, 257 cycles after it fell, before power_good had been low for 279 cycles
  latching trip: power_request low for 257 cycles, expected 280
  restart after the latching trip: power state 1, expected 5
  latching trip: POWER_FAULTS counts 1 faults and 4 time-outs, expected 1 and 3

The regulator kept its trip, so ``power_good`` never rose and the power-up
ended by the time-out, as in review G3.

These checks leave some things open:

* The phase rule is applied to the ``reg_clk`` edge one period after
  ``reg_req`` rises, where this register port takes the request. A port
  that took it at a later edge would be timed at an edge that the rule does
  not keep clear, and the access cycle could then change with the phase.
* Each run uses one ``reg_clk`` period, so a timed access sees only the
  phases that its period walks through before the run ends, 14 at 41.3 ns
  and 1 at 40.0 ns.
* Resets of exactly 320 ns are tried only in the runs at 40 ns.
* The own benches that need no layout (four-state reset, BIST fault, fault
  counters) run on the grade's RTL only. The scan shift, the power cycle and
  the fault runs of the top bench run on the grade's final netlists.

Benches of release 1.3
----------------------

Release 1.3 (specification, *Release 1.3*) changes the grade's top in two
ways. While ``test_mode`` is high a low ``power_good`` clears the clamp
register through its reset pin, with no clock edge, and ``ID`` reads
``0x5244_4232``. ``make metal_eco_source`` applies ``metal_eco/rtl.patch``
and ``metal_eco/tb.patch`` after the grade's patches to the copy in
``build/metal_eco/source``. The bench patch changes one check of the top
bench and adds an own bench, ``tb/clamp_trip_tb.sv``. It removes no check.

Changed check of the top bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Check
     - Release 1.2
     - Release 1.3
     - Reason
   * - ``ID`` in ``resets`` and ``reset_sweep``: the reset value after each
       reset, the value after a write to it, the first read after each
       reset, and the value after the sweep
     - ``DESIGN_ID`` from the RTL's package, ``0x5244_4231``
     - ``0x5244_4232``, written into the bench's package as ``RELEASE_ID``
     - the register map gives a new value. The old check took its value from
       the RTL, so it passed whatever the RTL held. Release 1.2's bench
       passes ``resets`` on release 1.3's RTL, which is why the value is now
       the bench's own.

Every other check of the twelve runs and the five fault runs is release
1.2's. We ran them in the four-state simulator on the patched sources, with
the command of ``make grade_fault_runs`` and ``+period_ns=8.000``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - The twelve runs of ``grade/design.json`` and the five fault runs of
       the configuration ``radiometer_backend_125`` on release 1.3's RTL
     - all 17 ``BENCH PASS``; ``workload`` prints ``FIGURE stream_msps
       250.00``
   * - ``resets`` of the new bench on release 1.2's RTL
     - ``BENCH FAIL`` with 7 errors, each an ``ID`` read such as
       ``register 0x00 reads 0x52444231, expected 0x52444232``
   * - ``resets`` of release 1.2's bench on release 1.3's RTL
     - ``BENCH PASS``

Clamp trip bench
~~~~~~~~~~~~~~~~

``tb/clamp_trip_tb.sv`` runs the top with its four slices, on the gate
netlists of both levels or on the RTL with the kit's cell and SRAM models.
Each run starts as a tester does: both resets for 400 ns, a power-up through
the register port to ``ON`` with the clamps open, and then test mode. The
clamps cannot be opened in test mode, since the clamp register is on no
chain. The regulator model follows ``power_request`` after 1 us until the
run trips it, and then keeps ``power_good`` low. 50 ns after the trip every
slice output is forced unknown, as the collapsing rail leaves it. The bench
reads each clamp enable at its clamp and every top register, from an include
that ``scripts/top_registers.py`` writes from the netlists, and takes the
chain lengths from ``scripts/scan_chains.py``. On a netlist the clamp enables
are the nets at the clamp gates' enable pins (104 on release 1.3's top). In
RTL they are the enable pins of the 452 clamp cells, and the registers are
named from a netlist of the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - Drives
     - Checks
   * - ``shift_trip``
     - a whole scan load, then the shift clock stopped and ``power_good``
       low 100 ns later; after 1 us another whole load; then ``power_good``
       high again and 64 more shift cycles
     - every clamp enable low within 50 ns of the pin; no enable rises
       again, also when ``power_good`` rises in test mode; slice chain
       outputs 0 and top chain outputs known at the scan ports; no top
       register bit that was known at the collapse turns unknown;
       ``power_request`` constant in test mode
   * - ``capture_trip``
     - capture from ``ON`` (``test_mode`` high, ``scan_en`` low, ``smp_clk``
       at 8.000 ns), ``power_good`` low a quarter period after an edge, then
       400 cycles
     - as ``shift_trip``, with the registers checked in every cycle
   * - ``shift_hold``
     - a whole shift of the longest chain (649 + 16 cycles) with
       ``power_good`` high, and ``smp_rst_n`` low for 4 cycles a third of
       the way in
     - no clamp enable changes at any time; ``power_request`` constant
   * - ``exit_reset``
     - a whole scan load, a trip halfway through a second one and the rest
       of it; then ``smp_rst_n`` and ``reg_rst_n`` low, ``scan_en`` and
       ``test_mode`` low, the functional clocks, and the resets released
       400 ns later
     - clamp enables as in ``shift_trip`` from the trip to the end; every
       top register bit known at every edge after the reset; ``STATUS``
       reads ``OFF`` with the clamps closed and ``power_good`` low;
       ``power_request`` low

A run's last line is ``clamp_trip RUN: PASS`` or ``clamp_trip RUN: FAIL``
with the first failure and the error count, and a target passes only when
each of its runs ends with ``PASS``.

The gate models run without their timing (``-nospecify``), so the 50 ns
limit is checked in simulated time with zero-delay cells. Each run with a
trip reports the enables low 0.000 ns after the pin. This shows that the clear needs no
clock edge and that every clamp follows the register, but it says nothing of
the delays of the multiplexer, the register's reset-to-output and the clamp
net. The path from the ``power_good`` pin through the multiplexer to the
register's reset pin is bounded to 8.0 ns in ``shift`` and ``capture`` and
meets it with 6.33 ns to spare at the slow corner (runs record *Metal-only
ECO of release 1.3*). The timer does not carry a path on through the
register's clear arc, so the reset-to-output delay and the clamp net are
not timed from the pin; the clamp net is the one that the functional mode
times from the register's clock.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Runs on
     - Result
   * - ``make metal_eco_clamp_trip_rtl``
     - release 1.3's RTL in the four-state simulator, names from the ECO's
       synthesized netlist and the spared slice's placed one, chain lengths
       from release 1.2's final netlists (``tests/cases/metal_eco_clamp_trip``)
     - 4 ``PASS``
   * - ``make metal_eco_clamp_trip``
     - the spared slice and the ECO's top, final netlists
     - 4 ``PASS``
   * - ``make metal_eco_own_cases``
     - the bad inputs below
     - each fails as it must

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Bad input
     - Failure
   * - ``shift_trip``, ``capture_trip``, ``exit_reset``
     - release 1.2's final netlists, whose clamp register holds in test mode
     - ``73 of 73 clamp enables were still high 50 ns after power_good
       fell``
   * - ``shift_hold``
     - release 1.2's top with the clamp register reset from the
       ``smp_rst_n`` pin in test mode too
       (``tests/cases/metal_eco_clamp_trip``)
     - ``73 clamp enables changed ... while power_good was high in test
       mode``
   * - ``exit_reset``
     - release 1.2's top with the clamp of slice 0's ``dump_valid`` held
       open (``tests/cases/power_cycle``)
     - ``top register g_isolation[0].u_isolation.dump_valid_q ... is
       unknown ..., after the reset``

These runs leave some things open:

* The delays of the clear are not simulated (above).
* ``shift_hold`` passes on release 1.2, whose clamp register also holds in
  test mode, so only an edited netlist shows its check failing. On release
  1.2 ``exit_reset`` fails first on the 50 ns check, and its check of the
  registers after the reset is shown failing only with a clamp held open.
* The scan loads are random. The failing case of leaving test mode with
  ``smp_rst_n`` high needs a load that puts the sequencer in ``ON`` with
  both synchronizer stages at 1, which the bench does not build. It shows
  that the specified exit keeps the clamps closed, not that a wrong exit
  would be caught.
* The RTL has no scan chains, so its shift clocks the functional logic at
  40 ns. The RTL run checks the clear and the hold, not the chains. Its
  register names come from netlists of the same RTL, and the run stops when
  a vector there is wider or narrower than in the RTL.
* The ECO's whole sign-off run draws its mutants from release 1.3's
  sources and catches 26 of 30 and 17 of 20 control mutants. Its four
  survivors are the four of release 1.0's draw and its control survivors
  are release 1.1's, each explained under *Misses and weaknesses*.
* A multiplexer on an asynchronous reset could pulse low when its select
  changes while both inputs are high, which here is ``test_mode`` rising
  with ``power_good`` and the old reset both high. That would close the
  clamps, and in test mode they would then stay closed through the scan
  test. No run simulates gate delays. We read the kit's transistor netlist
  of ``sg13g2_mux2_1`` instead: its output is the inverse of an inner node
  whose only pull-up paths run through a PMOS gated by ``A0`` or by ``A1``,
  so with both inputs high that node has no path to ``VDD`` whatever the
  select and its inverse do, and the output cannot fall. When
  ``test_mode`` falls, the M3 rule holds ``smp_rst_n`` low, so the
  register is being cleared anyway. This is a reading of the netlist, not
  an analog simulation.
* The master table is never written, so the reload leaves 96 bits of the
  table's read registers unknown. The shift runs replace them by a scan load
  before the trip. ``capture_trip`` starts with them unknown and checks only
  that no known bit turns unknown.
* ``power_good`` falls once in each run. A short low pulse, and test mode
  entered with the slices off or in another power state, are not tried.

Benches of release 2.0
----------------------

Release 2.0 (specification, *Release 2.0*) has 512 channels a sweep and runs
at 115 MHz with the function of release 1.3. Its benches are release 1.3's,
with ``derivative/tb.patch`` applied by ``make derivative_source`` after the
locked patches of releases 1.1 to 1.3, in ``build/derivative/source/tb``.
``derivative/design.json`` runs the top bench's twelve runs with the seeds of
release 1.0, the configuration ``radiometer_backend_512`` adds the five
fault runs and ``dump_reset`` as a second bench, and ``derivative/radiometer_slice_design.json``
runs the slice bench's nine. The sign-off adds ``+period_ns=8.695`` and
``reg_clk`` stays at 40 ns, so the grade's timed register access (*Bench of
the 125 MHz grade*) now runs at the 115 MHz line's period. The patch removes
no check. This section gives every check that it changes and the reason.

Sizes, values and the 115 MHz line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's package now holds its own channel count and the sizes that
follow from it (``SWEEP_CHANNELS`` 512, ``CHANNEL_WIDTH`` 9, ``TABLE_WORDS``
2,048, ``PACKET_LENGTH`` 2,052), typed in from the interface document like
``RELEASE_ID``, so that a wrong constant in the RTL's package fails a check
instead of moving the check with it.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Check
     - Release 1.3
     - Release 2.0
     - Reason
   * - Channel of every sample group, and the slice's ``sample_channel``,
       ``coef_channel`` and ``dump_channel``
     - 8 bits
     - 9 bits
     - the ports of *Release 2.0* in the interface document
   * - Packet: block lengths, ``axis_tlast`` only on the last word, no
       unknown word in the header or the trailer
     - 1,028 words, blocks of 256, trailer from word 1,025
     - 2,052 words, blocks of 512, trailer from word 2,049
     - the stream table of *Release 2.0*
   * - Master table model, ``TABLE_ADDRESS`` mask in ``resets``
     - 1,024 words, ``0x3FF``
     - 2,048 words at ``{slice, channel[8:0]}``, ``0x7FF``
     - the register map of *Release 2.0*
   * - Table reads after each adaptation pass
     - channels 0 and 255 and four at random
     - channels 0 and 511 and four at random
     - the first and the last channel of the slice
   * - ``ID`` in ``resets`` and ``reset_sweep``
     - ``0x5244_4232``
     - ``0x5244_3531``, the bench's ``RELEASE_ID``
     - the register map gives release 2.0 a value of its own
   * - Release wait of the power sequence monitor
     - 279 cycles
     - 256 cycles
     - the 115 MHz line's wait (specification, *Release 2.0*).
       ``fault_commands`` reads the outcome of an access 257 + 50 cycles
       after the fall, as release 1.1 did.
   * - Cycles and register values of the fault runs
     - case ``top_power_faults_125``
     - case ``top_power_faults``
     - the model's sequencer with the 256-cycle wait. Every scenario counts
       its cycles from the pin or from an access, and the fault in
       ``RELOAD`` falls 300 cycles into it, so the longer reload of 2,048
       words changes no row, and release 1.1's case holds.
   * - Acknowledge time-out of every register access
     - 400 ``reg_clk`` cycles
     - 800 ``reg_clk`` cycles
     - a table access may now wait 2,100 ``smp_clk`` cycles (18.3 us, 457
       ``reg_clk`` cycles). With 400, ``power``, ``adaptation`` and
       ``fault_states`` stopped with ``no reg_ack`` on table accesses made
       during a reload.
   * - Top BIST length in ``bist``
     - 15,378 cycles, at least 10 x 1,536
     - 30,738 cycles, at least 10 x 3,072
     - specification, *Release 2.0*, *Memory BIST*
   * - Slice BIST length in the slice bench's ``bist``
     - 12,842 cycles, at least 10 x 1,280
     - 25,642 cycles, at least 10 x 2,560
     - the same
   * - First case line after ``slice_reset`` in the slice bench
     - 520 cycles
     - 1,032 cycles
     - the clearing takes 1,024 cycles and is done at most 1,032 cycles after
       the release
   * - Power window of the slice bench's ``workload``
     - 512 cycles from the dump pair's start
     - 1,024 cycles
     - a pair of 512-beat sweeps
   * - Time limits of the waits for packets, and the watchdog
     - as released, watchdog 4 ms
     - doubled, watchdog 8 ms
     - every integration takes twice as long
   * - ``cold``: mean imaginary gain
     - over 7 channels (every 37th)
     - over 14 channels (every 37th)
     - the same stride over 512 channels
   * - Words written in ``power`` and ``adaptation``
     - channels below 256, word 1,022 as the one that the reload has not
       copied yet
     - most of them above channel 255 (289, 321, 384, 456, 506, 510), and
       word 2,046 as the one not yet copied
     - the ninth channel bit is exercised by register traffic too

The latching regulator of ``timeout`` keeps the grade's rule that the request
must stay low for 2.226 us, which the integration notes require of the
regulator. The derivative keeps it low for 257 cycles, 2.235 us, so the run
checks the chip's rule and not release 1.1's weaker 2 us.

Runs that play a model case
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six runs begin, as in release 1.3, by playing a top case of the reference
model, now its version at 512 channels (*Reference model and test vectors*,
*Release 2.0*). The bench reads the case lines with the 9-bit channel
(``valid`` in bit 58, ``sweep`` in bit 57, the channel in bits 56 to 48),
writes the case's 2,048 table words and compares every stream word in order,
``tuser`` and ``tlast`` always and ``tdata`` where the case marks it exact.
At the end it reads the three counters and every table word that the case
marks exact. The scoreboard checks each packet of the case as well, and the
rest of each run is generated traffic as before.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Run
     - Case
     - Compared with the model
   * - ``workload``
     - ``top_workload_512``
     - 5 packets, 8,212 of the 10,260 stream words, counters 5, 0 and 0,
       1,536 of the 2,048 table words. Generated full-scale noise then runs
       until every slice has sent two more packets. The stream rate and the
       power window come from slice 0's second packet, which is in the case.
   * - ``power``
     - ``top_power_cycle_512``
     - a packet of each slice, a power-down and power-up, and a packet of
       each slice with the reloaded, adapted gains: all 16,416 words,
       counters 8, 0 and 0, all 2,048 table words
   * - ``overrun``
     - ``top_overrun_512``
     - 15 pairs with phases 0, 4, 8 and 12: 7 packets, all 14,364 words,
       ``DUMPS_DROPPED`` 2 (slice 0's dumps of pairs 30 and 45), all table
       words
   * - ``adaptation``
     - ``top_adaptation_single_512``
     - slice 2's packet of 2,052 words and the table that its pass with
       ``mu`` 3 leaves, all 2,048 words
   * - ``converge``
     - ``top_adaptation_converge_512``
     - eight packets of slice 1 with chain 1 hotter and a phase error, all
       16,416 words, and the converged table. The run's own part (chain 2 at
       0.8 of chain 1, ``mu`` 1, real gain near 1.25) follows.
   * - ``fault_collection``
     - ``top_fault_collection_512``
     - four segments, with ``power_good`` falling at line 8,292 (part 0 of a
       dump of slice 1) and at line 12,900 (part 1 of a dump of slice 2):
       12 packets, 24,172 of the 24,624 words, counters 12, 0 and 2, all
       table words. ``DUMPS_ABORTED`` is also read after each fault (see
       below).

``power_cycle_tb`` plays ``top_power_cycle_512`` on the final netlists of
both levels, with and without ``+fault``, and compares all 16,416 stream
words, the three counters and the 2,048 table words with the case.

The slice bench still plays the model's six slice cases. They have 256
channels, so case channel ``c`` is played as channel ``2c + c mod 2``
(channel 255 becomes 511), on the sample, coefficient and dump buses alike,
and each channel left out gets the inverse of its neighbour's gain. Every
dump beat is compared with the case in 106 bits at the mapped channel. Case
channels 128 apart differ only in bit 8, so an RTL that drops the ninth bit
merges two case channels and fails.

Checks that the longer packet would leave empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks timed the cross imaginary block against the 1024-cycle silence
abort. With blocks of 512 words the stream reaches that block 1,539 cycles
after the header at the earliest, about 1,460 cycles after a pin or a stop
100 beats into part 1. In ``fault_collection`` the block therefore always
leaves later than the pin plus 1,024 cycles, and the check would fail on a
correct design, so the abort's cycle is read from ``DUMPS_ABORTED`` instead.
The bench reads the counter before a segment of the case that has a fault,
and again after the fault.
In ``overrun`` the check can no longer fail. It stays, and the counter is
read there as well.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Release 1.3
     - Release 2.0
   * - ``fault_collection``
     - the cross imaginary block of the packet cut in part 1 leaves within
       1,024 cycles of the pin
     - ``DUMPS_ABORTED`` read 64 cycles after each of the case's pins has
       counted the abort, and the read is acknowledged before the pin plus
       1,024 cycles
   * - ``overrun``, abort in part 1
     - the cross imaginary block leaves only after the 1024-cycle time-out
       (kept)
     - also ``DUMPS_ABORTED`` read 900 cycles after the last beat has not
       counted the abort and read 1,400 cycles after it has, as the part 0
       aborts were already checked

Leaving test mode in ``scan``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released ``scan`` run drops ``test_mode`` with ``smp_rst_n`` high, after
capture mode and after each shift, and resets the block only afterwards.
Release 1.3 allows test mode to be left only with ``smp_rst_n`` low, and
release 2.0 keeps that rule (specification, *Release 1.3*, *Leaving test
mode*).

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Release 1.3
     - Release 2.0
   * - Exit from test mode
     - ``scan_en`` and ``test_mode`` fall with ``smp_rst_n`` high; both
       resets follow after a shift
     - ``smp_rst_n`` falls while ``test_mode`` is high (with ``reg_rst_n``
       after a shift, which leaves the register port in a random state),
       then ``scan_en`` and ``test_mode`` fall, the clocks return to their
       periods, and the resets are released 320 ns later
   * - ``INTEGRATION`` after ``smp_rst_n`` in capture mode
     - read after test mode was left
     - read in capture mode, before the exit, which resets it again

Every other check of ``scan`` is unchanged: ``power_request`` constant
through each shift, slice chain outputs 0 behind closed clamps, and a
power-up that works after the exit.

Channel order
~~~~~~~~~~~~~

Generated traffic sends every channel once a sweep in a new random order, so
channels 0 and 511 are in every sweep. A quarter of the sweeps begin with the
last channel of the sweep before, which puts one channel on consecutive
beats. The slice bench's ``workload`` now does the same, and its ``hazard``
case repeats channels within a sweep.

Own benches
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Bench
     - Change
     - Reason
   * - ``xcheck_tb``, ``power_counters_tb``
     - channel ports of 9 bits
     - the ports
   * - ``bist_fault_tb``
     - channel ports of 9 bits; the stuck bit of slice 2 in its cross RAM
       under ``u_cross.g_1024``
     - the 1,024-word cross RAM's name in the RTL
   * - ``power_cycle_tb``
     - channel ports and the forced ``dump_channel`` of 9 bits, a table of
       2,048 words, slice memories lost over 512 and 1,024 words under
       ``g_512`` and ``g_1024``, case lines with the 9-bit channel, case
       ``top_power_cycle_512`` by default, 4 ms for the restart after the
       fault
     - a 512-channel case; reading the table twice takes about 1.6 ms more
   * - ``scan_shift_tb``, ``clamp_trip_tb``
     - none
     - they tie the sample ports to 0, take chains and names from their
       includes and the period from ``+period_ns``

Results
~~~~~~~

All runs were made on ``derivative/rtl.patch`` as applied by ``make
derivative_source``. Verilator builds are the sign-off's, the other runs are
the four-state simulator's, the gate-level ones without timing.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Sign-off ``design,bench``, top
     - ``PASS``, the twelve runs in 33.2 s of simulation (27.3 s with
       generated traffic in place of the cases), ``bench_stream_msps=230.02``
   * - Sign-off ``design,bench``, slice
     - ``PASS``, ``bench_stream_msps=230.02``
   * - The twelve runs and the five fault runs in the four-state simulator,
       and in Verilator as the sign-off builds it, with the model's cases
     - all 17 ``BENCH PASS``; the fault runs take 12 s in Verilator
   * - ``dump_reset`` (added after the first whole runs) in Verilator as the
       sign-off builds it, on the RTL, on the sign-off's mutant of the
       collector's stage 0 ``part_q`` and on its mutant 3
     - ``BENCH PASS`` on the RTL in 0.63 s, also from all-ones and random
       starts; passes on the stage mutant, as every other run does; fails
       on mutant 3 (511 channels differ). The six fault-bench runs take
       13.5 s together
   * - Sign-off ``bench,coverage,mutants``, top, with the fault runs, with
       generated traffic in place of the cases
     - lines 99.1%, branches 97.8% (97.5% and 95.9% by the twelve runs
       alone); mutants 27 of 30 (90%) and 17 of 20 in control logic (85%).
       With the cases, in the top's whole sign-off run on its second
       layout: lines 99.1%, branches 97.8%; mutants 26 of 30 (86.7%) and
       17 of 20 (85%). In the whole run on the outline goal and in the
       clean ``make signoff`` at ``b52aa65`` (with ``dump_reset``): 27 of
       30 (90%) and 17 of 20, the command having set aside mutants 22, 26
       and 30 by its rule for RAM, scan or word-order changes.
   * - Sign-off ``bench,coverage,mutants``, slice
     - lines 98.5%, branches 96.5%; mutants 29 of 30 (96.7%) and 19 of 20
       (95%)
   * - ``xcheck_tb``, ``bist_fault_tb``, ``power_counters_tb`` on the RTL
     - ``XCHECK PASS``, ``BIST_FAULT PASS`` (``BIST_STATUS`` 0x210 and
       0x314), ``POWER_COUNTERS PASS``; with ``+no_fault`` and
       ``+no_preset`` both fail as they must
   * - ``clamp_trip_tb``, four runs on the RTL (names from the derivative's
       synthesized top and placed slice, chain lengths from release 1.2's
       case file)
     - 4 ``PASS``, 456 clamp enables
   * - ``clamp_trip_tb`` and ``scan_shift_tb`` (slice and top) on the final
       netlists in ``build/radiometer_slice_512`` and
       ``build/radiometer_backend_512`` at the time
     - 4 ``PASS`` with 105 clamp enable nets; ``scan_shift: PASS`` with 4 and
       21 chains
   * - ``power_cycle_tb`` on the final netlists of both levels, without
       and with ``+fault``
     - both ``PASS``: 16,416 stream words and 2,048 table words as the case
       gives, 2,702 of 2,702 top register bits known when the clamps closed,
       no table word changed by the fault. With a stream word and a table
       word of the case altered, the run fails on both.

The top's survivors are release 1.1's six, and *Misses and weaknesses*
explains each: ``bist_done`` of slice 3 and the BIST hold flag of slice 1
(the slices run their BIST in step), the reset of an isolation register of
``dump_valid``, coefficient writes while the clamps are closed, the table's
``send`` bit stuck at 1, and the time-out guard stuck at 1, which
``power_counters_tb`` catches on a copy of the derivative's RTL with that
mutant (``the unit count reads 65534 after 600 cycles in REQUEST``). The
slice's two are the cross RAM's read enable reset to 1 and bit 15 of the pair
counter's increment stuck at 0, as in release 1.2.

RTL freeze
~~~~~~~~~~

Release 2.0's RTL is frozen at commit ``f95ba9b`` (``derivative/rtl.patch``).
Both levels were laid out from it and signed off in whole runs (run records
*Slice of release 2.0* and *Top of release 2.0*), and neither run, nor the
watched macro reads, nor a bench asked for an RTL change. A later change of
the patch needs a reason from a report, a review finding or a failing test,
named in its commit. Coverage and mutants of both levels run in CI from the
freeze on.

Misses and weaknesses of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The slice cases use 256 of the 512 channels. An address fault in bits 0 to
  7 that keeps the mapped channels apart is found only by the slice's
  ``workload``, against the bench's scoreboard.
* The six table words read after each pass are one in 85 of a slice's words,
  against one in 43 before. Each case compares, at its end, every table word
  that the model can predict (1,536 of 2,048 in ``top_workload_512``, all of
  them in the others).
* The abort of a collection by a fault is timed through ``DUMPS_ABORTED``,
  which a register read places only to within about 100 cycles.
* The timed accesses of ``fault_commands`` calibrate to 3 cycles in the
  four-state simulator and to -2 (41.3 ns) or -1 (40.0 ns) in Verilator.
  Release 1.3's bench on its own RTL shows the same in Verilator (-2 at
  8.000 ns). Each run places its sweep from its own calibration, which agrees
  between its two measurements, so both simulators pass, but they make the
  access about a ``reg_clk`` period apart. Verilator warns that the bench
  drives ``reg_req`` with non-blocking assignments in initial blocks, and if
  it makes them blocking the request reaches the register port one
  ``reg_clk`` edge early. We have not confirmed that this is the cause.
* Nothing shows that leaving test mode with ``smp_rst_n`` high would fail,
  because the RTL has no scan chains to load the failing state.
* The mutant that leaves the dump collector's stage 0 ``part_q`` without a
  reset survives every run, the fault bench's ``dump_reset`` among them.
  That run resets the top with ``smp_rst_n`` half-way through the part 1
  beats of slice 0's dump, when a part 1 beat stands in the stage register,
  and compares the next collection with the scoreboard from sequence 0. It
  passes on the RTL and on the mutant, and a trace of the mutant shows why
  no port can see the stage's reset value. The stage differs only from the
  reset's assertion to the next ``smp_clk`` edge (``part_q`` = 1 after the
  reset at 329,096 ns). ``stage_valid`` is reset at once, so no write
  happens in that time. The stage's clock gate is open during reset, and at
  that edge (329,102 ns) ``part_q`` loads the isolation register's
  ``dump_part``, which the reset holds at 0. The reset synchronizer keeps
  the reset for two edges after the pin, so the edge always comes. Every
  reader of ``stage_part`` also needs ``stage_valid``, which is set at the
  same edge at which the gate reloads ``part_q`` with a new beat (374,481 ns
  in the trace). We keep the run, the only one that resets the top inside
  a collection, and list the mutant as a survivor that is equivalent at the
  ports, which the sign-off command's proof did not settle at this size.

Benches of release 2.1
----------------------

Release 2.1 (specification, *Release 2.1*) has release 2.0's function at
less power. Its RTL gates register banks that hold and skips macro accesses
whose data nothing uses, and every port stays cycle-exact with release
2.0, so release 2.0's benches run on it unchanged. ``low_power/tb.patch``,
applied by ``make low_power_source`` after release 2.0's patches, only adds:
one slice run and its checks. No check of release 2.0 is changed or removed.

What the patch adds
~~~~~~~~~~~~~~~~~~~

A skipped access changes nothing at a port, so release 2.0's bench cannot
see a skip that should not happen, nor reach the case that release 2.1 alone
creates: a blanked beat followed by its channel again within the read-to-write
latency, outside a dump sweep. The slice run ``blank_repeat`` (seed 10)
builds that case. ``phase_blank`` is latched once a pair, so a blanked beat
meets an open beat of its channel only across a pair boundary. The run joins
every one of its 43 sweep boundaries with a short channel pattern:
back-to-back, one or two beats apart, mirrored, runs, alternation and an
idle cycle between. Inside ordinary pairs channels repeat among ordinary
beats. It crosses between blanked, open, dump and silent-dump pairs in both
directions, stops accumulation in pair 16 and restarts it with a blanked
silent dump in pair 17 on non-zero sums, and rewrites a channel's gain 74
times inside blanked runs on that channel. Its checks: dumps in pairs 5, 9,
13 and 21 and nowhere else, none from a silent dump, 512 beats in each part,
every sum against the bench's scoreboard, and the blanked and accumulated
beat counts of the statistics exactly. It takes 0.14 s.

On release 2.0's RTL, where nothing is skipped, the run passes. It was tried
on scratch copies of release 2.0's RTL with skip logic of the bench's own, not
release 2.1's: it fails on a bypass that forwards a skipped beat's sum and
on a skipped silent-dump restart, which every earlier run passes, and on a
skipped restart, a read skipped without its write, a cross restart by the
wrong flag and a write skipped a beat early, which ``phase`` also catches.

The SRAM wrappers of release 2.1 assert that no port is enabled in a cycle
that its user did not mark as needed one cycle earlier, and each accumulator
asserts that a skipped beat adds exactly zero. The sign-off's runs on the
RTL stop on a failed assertion, so every run of both benches checks them.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Sign-off ``design,bench``, slice, with ``blank_repeat``
     - ``PASS``, ten runs, ``bench_stream_msps=230.02``
   * - Sign-off ``design,bench``, top, with the fault runs
     - ``PASS``, twelve runs and six fault runs
   * - Slice whole run (run record *Slice of release 2.1*)
     - every run passes on the RTL, the synthesized and the final netlist;
       lines 98.5%, branches 96.5%; mutants 28 of 30 (93.3%) and 18 of 20
       in control logic (90%)
   * - Top whole runs (run record *Top of release 2.1*), with the fault
       runs and ``dump_reset``
     - every run passes on the RTL, the synthesized and the final netlist;
       lines 99.1%, branches 97.9%; mutants 26 of 30 and 16 of 20 in the
       second run, 27 of 30 (90%) and 16 of 20 (80%) in the third, where
       the command proved the collector's stage 0 ``part_q`` mutant
       equivalent

RTL freeze
~~~~~~~~~~

Release 2.1's RTL is frozen at commit ``4643241`` (``low_power/rtl.patch``).
Both levels were laid out from it and signed off in whole runs (run records
*Slice of release 2.1* and *Top of release 2.1*), and neither run nor a bench
asked for an RTL change. A later change of the patch needs a reason from a
report, a review finding or a failing test, named in its commit. Coverage
and mutants of both levels run in CI from the freeze on.

Misses and weaknesses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``blank_repeat`` was written from the specification, but its author saw
  part of release 2.1's RTL patch once, in a listing of the build folders,
  after the run's first version was written. The later pair plan came from
  the author's own skip versions, and the gain rewrites from the
  specification's table, which names the skipped coefficient read.
* Two mutants of the slice's whole run change only the flag that an SRAM
  wrapper's assertion reads: ``beat_blank`` stuck at 0 in the coefficient
  RAM's ``read_needed_next`` (mutant 25) and ``read_valid`` stuck at 1 in
  the total power RAM's (mutant 98). Nothing else reads that flag, and
  mutants run without assertions, so no run can fail on them. They survive
  beside release 2.0's two (the cross RAM's read enable under reset and
  bit 15 of the pair counter's increment).
* The top's own bench catches 25 of 30 drawn mutants on release 2.1's RTL
  without the fault runs, against the 26 that the bar asks; mutant 14 is
  caught only by the fault bench's ``dump_reset``. Its new survivors are the
  trailer's load condition ``state == WAIT_PART1`` stuck at 1, which no
  reachable state can show, since statistics and abort status do not change
  while the collector streams, and the dump collector's stage 0 ``part_q``
  without a reset, as in release 2.0 (*Misses and weaknesses of release
  2.0*).
* The slice's workload blanks no pair, so the skipped accesses save nothing
  in any sign-off figure. The top's workload blanks every slice's dump pair
  and about a third of each integration, but the top counts each slice at
  the slice's own figure. The saving in an instrument's blanked pairs is
  therefore not measured.
* The coefficient pin register and the integration settings of the slice
  hold for long times and are not gated: with a gate, Verilator clocks them
  after the bench's rising-edge drive of the pins and takes each value one
  cycle early, and the locked slice bench fails.

Hazard bench
------------

The hazard bench (``hazard_tb``) holds four runs for faults of the drain,
the dump collector, the command register and the register port's reset. It
was written from the specification by a writer other than the RTL's, drives
only the ports and reads only the register map, and changes every input at
a falling clock edge. Every line copies it beside its own RTL, and every
top configuration lists its runs as a bench of its own, so that the sign-off
command runs them with coverage and mutants. Each line's own checks run them
on the RTL and on the final netlists (``make hazard_runs``), and CI on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Input
     - Checks
   * - ``drain_pipeline``
     - ``INTEGRATION`` 4, slice 0 alone. After each packet a power-down
       enters ``DRAIN`` 0 to 15 or 20 cycles after the first sample beat of
       the next dump pair, timed from the command's latency at the ports,
       and a power-up follows.
     - From offset 1 on the dump is sent whole, with its sequence number,
       status 0 and the statistics of its own pairs, and neither
       ``DUMPS_DROPPED`` nor ``DUMPS_ABORTED`` moves. At offset 0 no pair
       starts and no packet comes.
   * - ``silent_part0``
     - Pairs 0 to 16 at ``INTEGRATION`` 4. Pair 4 pauses 1,400 cycles in
       part 0. Pair 8's packet is held by ``axis_tready`` so that pair 12 is
       dropped, and pair 12 pauses 1,100 cycles while the buffer frees.
     - Packets come only from pairs 8 and 16, each pair carries its own
       count of clipped samples, and the counters read 1 aborted, 1 dropped
       and 2 sent.
   * - ``power_bist_command``
     - ``COMMAND`` 0x5 and 0xD in ``ON``. After ``smp_rst_n``, with no table
       write since, 0xA and 0x9 in ``OFF``.
     - The power command alone is performed and ``STATUS[11]`` reads 1: the
       state stays ``ON`` with nothing pending, 0xA leaves ``STATUS``
       0x801, and 0x9 raises ``power_request`` at once, with no BIST run.
   * - ``port_reset``
     - A ``TABLE_DATA`` read or write waits behind the reload. ``reg_rst_n``
       is low for 320 to 900 ns with ``reg_req`` low, and a write of
       ``TABLE_ADDRESS`` is raised in the first ``reg_clk`` cycle after the
       release.
     - Every access is acknowledged with its own result, and the next read
       of ``TABLE_ADDRESS`` returns the new address.
   * - ``port_reset_held``
     - A write of ``TABLE_ADDRESS`` is cut by ``reg_rst_n`` in its first or
       second cycle, for 320 to 900 ns. ``reg_req`` stays high through the
       reset and for 1 to 6 ``reg_clk`` edges after it, falls for one cycle,
       and a second write of ``TABLE_ADDRESS`` follows.
     - ``reg_ack`` stays low until the second write, which is acknowledged
       and read back. The cut write may be made or not.

Before the repairs each run failed on the RTL of every line for its own
fault: a lost dump at offsets 1 to 14, a packet from the aborted pair 4,
``STATUS`` 0x401 after 0xA, ``TABLE_ADDRESS`` reading the old address (run
record *Repairs of the drain, the collector, commands and the register
port*), and ``TABLE_ADDRESS`` reading the cut write's value from three held
edges on (run record *Repairs of the held request and the table reset*).

Two faults of the same repairs show in no simulation: a reset that asserts
while another domain or a master-table macro takes a register's value. The
sign-off command's crossing search judges no reset-domain crossing, so the
own check ``reset_domains`` reads each top's final netlist. A register that
the other domain's reset clears must feed at most one register that this
reset leaves alone, held data across domains must have no asynchronous
reset, and no register at a table macro's function pins may have one. The
check also follows each of those registers back through logic and through
the enables of its clock gates. Every register found there, and every
register at the enables of their own clock gates, must change only at clock
edges while a reset asserts, so its reset may come only from a register
without a reset of its own (the table reset).

Misses and weaknesses
---------------------

* A gain change is located only to within a window of 96 cycles either side
  of its stream word. An RTL whose coefficient bus is slower than that fails
  the packet check although it may be correct. Within one change the bench
  takes old and new gain in time order, but two changes of one channel are
  combined freely.
* Sums are saturated once over the integration rather than beat by beat.
  This is exact while no partial sum saturates, which holds for every run
  here (at most 32 full-scale beats a channel), so accumulator saturation is
  covered only by the reference model's slice cases, not at the top.
* The table reads after each pass cover six of 256 words. The other words
  are covered indirectly, because the next packet of that slice is computed
  with the bench's updated gains, and by the cases' final table comparison.
* Clearing of the accumulators (R1) is hardly visible in a two-state
  simulation, because the silent dump that starts every integration also
  overwrites each word. The random start state and the four-state simulator
  are what make a missing clear show.
* The ``scan`` run can only show that the slice chain outputs stay 0 behind
  closed clamps and do not drop while ones are shifted through open clamps.
  It does not trace the chains; the scan shift simulation does that.
* ``reset_domains`` follows registers by their structure and names, one
  register stage back from the table's macro input registers. It does not
  check the macros' BIST pins, whose registers the smp_clk reset clears at
  once. Outside a BIST run they are held low; a reset during a run can
  change a BIST write of that run.
* A request held through ``reg_rst_n`` is told from the host's next request
  by a low ``reg_req`` or by different lines. A next request raised at the
  release with the same direction, address and data, and without a low
  cycle, waits until ``reg_req`` falls. No run raises one.
* The random start state of ``resets`` and ``clear`` depends on the
  simulator's seed (``+verilator+seed+N``), so each run tries one start
  state only.
* The regulator model does not remove the slices' supply, so RTL simulation
  cannot show state loss in a power cycle; it checks the handshake and the
  power states instead.
* A register access that meets an adaptation pass (R5) is checked on one
  word. The channel then stays unchecked until its sums are replaced.
* The clip counts of blanked beats follow the reference model (they count).
  The specification does not say so explicitly.
* After the ``overrun`` run's aborts, the aborted slices' sums are
  unchecked, because channels whose dump beat was never sent keep sums across
  two integrations.
* The sign-off benches show no BIST failure. Planting a fault in a macro's
  model needs the bench to reach inside the design, which the sign-off
  command does not allow, so there ``bist_fail`` and the failure bits of
  ``BIST_STATUS`` are only seen low, and the run lengths are checked exactly
  instead. An own testbench, ``tb/bist_fault_tb.sv`` (``make bist_fault``,
  run by ``make signoff``), covers the failure path on the RTL with the
  kit's SRAM models in the four-state simulator. Through the register port
  it runs the top BIST right after reset with bit 37 of readout buffer 1's
  read data forced to 0, then powers the slices up and runs the slice BIST
  with bit 5 of slice 2's cross RAM read data forced to 1. It passes only
  when ``BIST_STATUS`` shows the top failure bit after the first run and
  exactly the failure bit of slice 2 after the second, with both done bits
  set. Both faulty macros are the last that their controller tests. With
  ``+no_fault`` the same runs must report no failure, so the bench fails,
  and ``make own_cases`` expects that. Each level gets one stuck bit of one
  macro at every address, so a fault in a single word and the compare paths
  of the other macros are not exercised.
* The exact top BIST length is measured through two latencies that the
  specification also fixes (an access held through ``smp_rst_n`` is made in
  the fifth cycle, and ``power_request`` rises one cycle after the run). A
  design that moves either by a cycle fails the ``bist`` run even where its
  BIST is right.
* A table write raised during the reload is made after the reload's last
  table cycle, because the reload is served first. The ``power`` run
  therefore checks that outcome, not a write that falls between two copies.
* The registers beside the clamps cannot be seen at the ports. That they
  reset to 0 and hold 0 behind closed clamps is not checked by any run.
* Capture mode is exercised only for the resets, and the top's own scan
  chains not at all.
* Release 1.1's latching regulator in the ``timeout`` run takes a request
  low of 2 us as enough, less than the 2.226 us that the integration notes
  require of the regulator. At 115 MHz the 256-cycle wait (2.226 us) is
  therefore held to a weaker rule than the chip's. Release 1.1's bench is
  frozen, so only the grade's bench, whose regulator needs 2.226 us, checks
  the rule itself.
* Four mutants of the top's draw survive the benches, and we found no port
  behaviour that differs for any of them:

  - ``bist_done`` of slice 3 pulsing two cycles early. The four slices run
    their BIST in step and the power sequencer waits for all four, so the
    top sees the same end. The slice bench's exact length catches this fault
    in the slice's own draw.
  - The first isolation register of ``dump_valid`` and the collector's stage
    register of ``dump_part`` without their reset. Both are clocked in every
    cycle of a reset (the synchronizer holds it for two edges after the
    pin), and their inputs are already 0 then, so they leave the reset at 0
    either way.
  - Coefficient writes sent while the clamps are closed. A slice takes them
    only while ``slice_reset`` is high, where it ignores them, or in the
    first reload cycle, where the reload sends the same word again.

  That leaves 26 of 30 caught on the top (86.7%) and 17 of 20 control
  mutants. The slice's own draw has 29 of 30 caught and 18 of 20 control
  mutants.

* Release 1.1's draw on the patched RTL, with the fault runs as a second
  bench, catches 27 of 30 (90%) and 17 of 20 control mutants in the ECO's
  whole sign-off run. Its survivors:

  - the first three above again (``bist_done`` of slice 3, ``dump_valid``'s
    reset, coefficient writes while the clamps are closed), for the same
    reasons;
  - in control logic, the slice BIST's hold flag with its wait count's match
    inverted (the four slices run in step, as for ``bist_done``), and bit
    ``send`` of the table's second pipeline stage stuck at 1, which makes
    every table read also send the word read to its slice. The slices then
    get a gain that they already hold, since every table write already went
    out, so no port shows it. Both survived release 1.0's draw as well;
  - the guard that keeps the time-out's unit count at 0 when
    ``POWER_TIMEOUT`` is 0, stuck at 1. The count then wraps and ends a wait
    that should last for ever after 2^24 cycles (146 ms), far beyond any run
    of the bench. The own counter bench (``make power_counters``) now waits
    600 cycles in ``REQUEST`` with the time-out off and reads the count; it
    fails on an RTL copy with this mutant (``the unit count reads 65534``).
