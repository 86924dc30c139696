Radiometer back end interface
=============================

This document gives what is seen at the ports and registers of
``radiometer_backend`` and of its slice partition ``radiometer_slice``. The
function behind them is in the specification (*Radiometer back end
specification*). The 125 MHz grade of release 1.2 has the same ports, pin
order and registers, and *The 125 MHz grade* below lists what differs there.
Release 1.3, a revision of that grade, keeps them as well, and *Release 1.3*
gives its changes. Release 2.0, the 512-channel derivative, widens every
channel field, and *Release 2.0* at the end gives its ports, registers and
stream words. The tables before it are written for 256 channels.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - 1
     -
     - 115 MHz sample clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 25 MHz register clock, asynchronous
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - reset of the ``smp_clk`` logic, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the register port's ``reg_clk`` side, active low
   * - ``sample{k}_data``
     - in
     - 48
     - smp_clk
     - beat of slice ``k`` (lane format in the specification)
   * - ``sample{k}_channel``
     - in
     - 8
     - smp_clk
     - channel of the beat
   * - ``sample{k}_sweep``
     - in
     - 1
     - smp_clk
     - first beat of a sweep
   * - ``sample{k}_valid``
     - in
     - 1
     - smp_clk
     - beat present; there is no backpressure
   * - ``axis_tdata``
     - out
     - 32
     - smp_clk
     - stream word
   * - ``axis_tvalid``
     - out
     - 1
     - smp_clk
     - word valid
   * - ``axis_tlast``
     - out
     - 1
     - smp_clk
     - last word of a packet
   * - ``axis_tuser``
     - out
     - 1
     - smp_clk
     - first word of a packet (header)
   * - ``axis_tready``
     - in
     - 1
     - smp_clk
     - the receiver takes the word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``phase_switch``
     - out
     - 4
     - smp_clk
     - phase switch of receiver ``k`` on bit ``k``
   * - ``power_request``
     - out
     - 1
     - smp_clk
     - asks the regulator for ``VDD_SW``
   * - ``power_good``
     - in
     - 1
     - async
     - the regulator's answer, synchronized
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     -
     - chains: bits ``4k`` to ``4k+3`` in slice ``k``, bits 16 to 19 the
       top's ``smp_clk`` chains, bit 20 the top's ``reg_clk`` chain

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and are
ignored on writes. A read of an unlisted address returns 0, and a write to one
has no effect. Every register resets with ``smp_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - R
     - ``0x5244_4231`` in releases 1.0, 1.1 and 1.2, ``0x5244_4232`` in
       release 1.3, ``0x5244_3531`` in release 2.0
   * - 0x01
     - ``COMMAND``
     - W
     - bit 0 power-up, bit 1 power-down (bit 1 wins if both are set), bit 2
       slice BIST, bit 3 top BIST; reads 0
   * - 0x02
     - ``STATUS``
     - R
     - [3:0] power state code, [4] clamps open, [5] ``accumulate_enable``,
       [6] synchronized ``power_good``, [7] master table written since
       ``smp_rst_n``, [8] buffer busy, [9] slice BIST running (``BIST_DRAIN``
       or ``BIST``), [10] top BIST running, [11] last BIST command refused,
       [13:12] pending power command (0 none, 1 up, 2 down), [14] the last
       power-up or stay in ``ON`` was ended by a regulator fault or a
       time-out (set at that edge, cleared when a power-up reaches ``ON``)
   * - 0x03
     - ``INTEGRATION``
     - RW
     - [15:0] ``integration_sweeps``, in pairs; reset 16
   * - 0x04 to 0x07
     - ``PHASE0`` to ``PHASE3``
     - RW
     - [15:0] ``integration_phase`` of slice 0 to 3, in pairs; reset 0, 4, 8,
       12
   * - 0x08
     - ``SWITCHING``
     - RW
     - [15:0] pairs in each half period of the phase switches; reset 0
   * - 0x09
     - ``ADAPTATION``
     - RW
     - [4:0] ``mu``, [8] enable; reset 0
   * - 0x0A
     - ``DUMPS_SENT``
     - R
     - packets sent, each counted when its status word is taken, wrapping
   * - 0x0B
     - ``DUMPS_DROPPED``
     - R
     - dumps dropped while the buffer was busy, saturating
   * - 0x0C
     - ``DUMPS_ABORTED``
     - R
     - collections aborted, saturating
   * - 0x0D
     - ``BIST_STATUS``
     - R
     - [3:0] slice ``k`` failed, [4] top failed, [8] slice run done, [9] top
       run done
   * - 0x0E
     - ``POWER_FAULTS``
     - R
     - [15:0] regulator faults (``power_good`` lost in ``RESET``,
       ``RELOAD``, ``ON``, ``DRAIN``, ``BIST_DRAIN`` or ``BIST``), [31:16]
       time-outs of ``REQUEST``, each saturating at 65,535
   * - 0x0F
     - ``POWER_TIMEOUT``
     - RW
     - [15:0] time-out of ``REQUEST`` in units of 256 ``smp_clk`` cycles
       (2.226 us), 0 disables; reset 0
   * - 0x10
     - ``TABLE_ADDRESS``
     - RW
     - [9:0] master table word ``{slice[1:0], channel[7:0]}``; reset 0
   * - 0x11
     - ``TABLE_DATA``
     - RW
     - a write stores the gain word at ``TABLE_ADDRESS``; a read returns it

``INTEGRATION``, ``PHASE*`` and ``SWITCHING`` are written while the slices are
off or not accumulating. Their values reach the slices unchanged and at once.
An adaptation pass takes the enable and ``mu`` of ``ADAPTATION`` as its
packet's header is formed, so a write while a packet streams, even with the
slices off, applies from the next packet.
``POWER_TIMEOUT`` is written while the slices are off. A write during
``REQUEST`` has the outcome given under *Regulator faults and time-outs*.

Slice ports
-----------

Besides ``smp_clk`` and the sample group (``sample_data``, ``sample_channel``,
``sample_sweep``, ``sample_valid``) on its south edge, a slice has on its north
edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``slice_reset``
     - in
     - 1
     - synchronous reset, active high
   * - ``accumulate_enable``
     - in
     - 1
     - sampled at pair starts
   * - ``integration_sweeps``, ``integration_phase``
     - in
     - 16, 16
     - integration length and phase in pairs
   * - ``phase_state``, ``phase_blank``
     - in
     - 1, 1
     - latched at pair starts
   * - ``coef_write``, ``coef_channel``, ``coef_data``
     - in
     - 1, 8, 32
     - coefficient RAM write
   * - ``bist_start``
     - in
     - 1
     - starts a BIST run
   * - ``dump_valid``, ``dump_part``, ``dump_channel``, ``dump_data``
     - out
     - 1, 1, 8, 96
     - dump bus
   * - ``pair_start``
     - out
     - 1
     - one cycle at each pair start
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - BIST status
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - scan
   * - ``scan_out``
     - out
     - 4
     - scan

That is 113 outputs a slice, 452 in all, every one behind a clamp at the top.

Pin order
---------

The front end's pin order is ours to set, and the layout follows it as a
rule. Along the south edge of the top, slice 0's sample group stands
furthest west and slice 3's furthest east. Within the group of slice ``k``
the pins run west to east in this order:

#. ``sample{k}_data[0]`` to ``sample{k}_data[47]``
#. ``sample{k}_channel[0]`` to ``sample{k}_channel[7]``
#. ``sample{k}_sweep``
#. ``sample{k}_valid``

``smp_clk`` stands between the groups of slices 1 and 2. A slice's own south
edge carries its group in the same order, without the slice number. The
pin order file of each level's views gives every position, and the check
that writes it fails if a sample pin stands out of this order.

Requests that meet
------------------

The tables below give the outcome wherever two requests can reach one
address or resource at once, or overlap in time. Where the order is free,
both outcomes listed are correct and a testbench must accept either.

Several tables have rows for a regulator fault, which the specification
describes under *Power sequence*. The fault's cycle is the cycle in which the
synchronized ``power_good`` is low in ``RESET``, ``RELOAD``, ``ON``,
``DRAIN``, ``BIST_DRAIN`` or ``BIST``. The fault's edge ends it, closes the
clamps and takes the state to ``CLAMP``. A time-out's cycle and edge are
named in the same way.

Master coefficient table
~~~~~~~~~~~~~~~~~~~~~~~~

The table as a whole makes one access a cycle, to one of its two macros,
whichever macro the access addresses. The adaptation engine is served first,
then the reload, then the register port. An access that loses keeps its
place and is made at the next free table cycle, so a register access to the
table waits at most 1,100 ``smp_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register write of word ``w`` during an adaptation pass over ``w``'s
       slice
     - The write never falls between an update's read and its write. It is
       made either before the update of ``w`` reads ``w``, so the update
       starts from the written value, or after that update, so the table
       holds the written value. The order is free. Either way the register
       write is never lost to a value computed from the word it replaced.
   * - Register read of ``TABLE_DATA`` during an adaptation pass
     - Returns the word as the table holds it in the cycle of the read,
       either before or after that word's update (order free), never a
       value from inside an update.
   * - Register access against the reload
     - The reload is served first. A register write to a word that the
       reload has already copied is also sent to the slice. A write to a
       word not yet copied is copied by the reload. The slice and the table
       agree once the reload ends, in either order.
   * - Adaptation write against the reload
     - The adaptation is served first. Its write goes to the slice on the
       coefficient bus, and a word not yet copied is copied later with the
       new value.
   * - Any table write while the slices run (``RELOAD``, ``ON``, ``DRAIN``,
       ``BIST_DRAIN``)
     - Goes out on the coefficient bus in table order and reaches the
       slices' pins three cycles after the macro makes the access. Two
       writes of one channel reach the slice in the order of their table
       cycles, and the later one holds.
   * - Table write in any other power state
     - Stored in the table only. The next reload copies it to the slice.
   * - Reload in flight at a regulator fault
     - The reload stops at the fault's edge. It makes no further read, no
       coefficient bus word reaches the slices after that edge, and the
       adaptation engine and the register port are served at once. The next
       power-up reloads all 1,024 words from the start.
   * - ``TABLE_ADDRESS`` written while a ``TABLE_DATA`` access is in flight
     - Cannot happen, because the four-phase handshake carries one access
       at a time.
   * - Top BIST command
     - Refused unless the table has not been written since ``smp_rst_n``, the
       buffer is free and the power state is ``WAIT_OFF`` or ``OFF``. Note
       that the table keeps its contents through ``smp_rst_n`` while the
       written flag is cleared, so a top BIST run accepted after
       ``smp_rst_n`` destroys a table that survived the reset.

Coefficient RAM of a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Coefficient write and a beat of the same channel, seen at the slice's
       pins
     - A write presented in cycle ``t`` applies to every beat presented at
       the sample pins in cycle ``t`` or later. A beat presented before
       ``t`` uses the old gain.
   * - Port B write and port A read of one channel in one cycle, at the
       macro
     - The read is not issued and the written word is forwarded to the
       beat. The wrapper asserts that the macro never sees one address on
       both ports in a cycle.
   * - Port B write in cycle ``t``, port A read of that channel in ``t+1``
     - The read returns the new word from the macro.
   * - Port A read in cycle ``t``, port B write of that channel in ``t+1``
     - The read returns the old word. The pin rule above decides which
       beats see which word.

Accumulator RAMs of a slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One channel on consecutive beats, or again while its earlier sum is
       still in flight
     - The beat takes the pending sum by a bypass. Each sum equals the sum
       over every earlier beat, in any channel order.
   * - Port A read and port B write of one address in one cycle
     - The read is not issued and the write data is forwarded. Asserted in
       each wrapper.
   * - Beats during the clearing after ``slice_reset`` or a slice BIST run
     - Not accumulated. The clearing ends at most 520 cycles after the
       release.
   * - A beat in a dump sweep
     - Returns the old sum on the dump bus and writes its own product alone,
       so the next integration starts with that beat. A channel repeated
       within a dump sweep is dumped again, and the buffer keeps the later
       dump.

Readout buffer and stream
~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer macro makes one access a cycle. The schedule of the
specification keeps writes and stream reads of one macro apart: buffer 0 is
written only in part 0 and read only from the first part 1 beat on, and
buffer 1 is read only once part 1 is complete. The adaptation engine takes
its words from the stream's own reads and makes no access of its own, so
``axis_tready`` low holds the adaptation as well.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - First part 0 beat of a slice while the buffer is busy
     - The whole dump is dropped and ``DUMPS_DROPPED`` counts it. Its later
       beats are ignored. The collection in progress is not disturbed.
   * - First part 0 beats of two slices in one cycle, buffer free
     - The lower slice number is collected and the other dump is dropped.
   * - Collection with no dump beat from its slice for 1024 cycles
     - Aborted and counted in ``DUMPS_ABORTED``. In part 0 nothing is sent
       and the buffer is freed. In part 1 the packet is sent in full with
       bit 0 of the status word set, rows that were not written hold older
       data, and the imaginary adaptation pass is skipped. Real-part updates
       made while the cross real block streamed stand.
   * - Collection in part 0 at a regulator fault
     - Aborted at the edge after the fault's edge and counted in
       ``DUMPS_ABORTED``. Nothing is sent and the buffer is freed. A beat
       registered before the fault's edge can still be written in the cycle
       between.
   * - Collection in part 1 at a regulator fault
     - Aborted at the edge after the fault's edge and counted, with the same
       outcome as the silence abort above. The abort wins over a part 1 beat
       that would have completed the packet in that cycle.
   * - Packet whose part 1 is complete at a regulator fault
     - Streams out in full as usual.
   * - First part 0 beat while the clamps are closed
     - Neither collected nor counted in ``DUMPS_DROPPED``.
   * - ``smp_rst_n`` during a packet
     - The stream goes idle with ``axis_tvalid`` low at once, so the packet
       ends without ``axis_tlast``. The next packet starts with a header
       (``axis_tuser`` high) and ``sequence`` 0.

Memory BIST
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``bist_start`` at a slice while its run is in progress
     - Ignored.
   * - Slice BIST command in ``ON``
     - The power state goes through ``BIST_DRAIN`` and ``BIST``, and the
       reload and the slices' clearing follow before ``ON`` is reached again.
   * - Top BIST command
     - See the master table above. A refused command sets ``STATUS[11]``.
   * - Slice BIST run in ``BIST_DRAIN`` or ``BIST`` at a regulator fault
     - Abandoned, with no reload. ``BIST_STATUS[8]`` stays low and the fail
       bits keep their old values, also when the run ends in the fault's
       cycle.
   * - Slice BIST command that reaches the power sequencer (one cycle after
       its ``COMMAND`` write) in the fault's cycle or the next
     - ``BIST_STATUS[8]`` is cleared and no run starts.

Power commands
~~~~~~~~~~~~~~

A command is held as pending (``STATUS[13:12]``), a later command replaces
an earlier one, and a write with bits 0 and 1 both set is a power-down. A
pending command is taken only in ``OFF`` or ``ON`` and is dropped there if it
asks for the state that already holds. A regulator fault or a time-out drops
it, so the rows below hold only while neither comes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Power-up in ``WAIT_OFF``
     - Pending until ``power_good`` has been seen low and the state is
       ``OFF``, then taken.
   * - Power-down during ``REQUEST``, ``RESET`` or ``RELOAD``
     - Pending. The power-up completes to ``ON``, then ``DRAIN`` starts.
   * - Power-up during ``DRAIN``, ``CLAMP``, ``SLICE_RESET`` or ``RELEASE``
     - Pending. The power-down completes to ``OFF`` once ``power_good`` is
       low, then ``REQUEST`` starts.
   * - Power-up, then power-down, both during a power-down sequence
     - The power-down replaces the power-up and is dropped in ``OFF``. The
       slices stay off.
   * - Power-down during ``BIST_DRAIN``, ``BIST`` or the reload that follows
     - Pending. The BIST run and the reload complete to ``ON``, then
       ``DRAIN`` starts.
   * - Power-up in ``ON``, or power-down in ``OFF``
     - Dropped.
   * - Power command that reaches the power sequencer in the fault's cycle or
       the time-out's cycle
     - Dropped, together with the pending command.
   * - Power command after the fault's or time-out's cycle
     - Pending, and taken in ``OFF`` once the wait in ``RELEASE`` has ended.
       A power-up then starts ``REQUEST``, and a power-down is dropped.

Regulator faults and time-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Fault in the cycle of another exit from ``RESET``, ``RELOAD``,
       ``ON``, ``DRAIN``, ``BIST_DRAIN`` or ``BIST`` (last reset cycle,
       reload done, a command taken, quiet drain, slice BIST finished)
     - The fault wins and the state goes to ``CLAMP``.
   * - Low synchronized ``power_good`` in ``CLAMP`` or ``SLICE_RESET``
     - No effect. It is not counted, and the sequence goes on to
       ``RELEASE``.
   * - Register read in the fault's or time-out's cycle
     - Returns the values held before the edge, so ``STATUS`` shows the old
       state and ``STATUS[14]`` and ``POWER_FAULTS`` their old values. A read
       in the next cycle shows the fault.
   * - Time-out in the cycle in which the synchronized ``power_good`` rises
     - ``power_good`` wins. The state goes to ``RESET`` and no time-out is
       counted.
   * - Synchronized ``power_good`` high in ``RELEASE`` after a fault or
       time-out (for example rising just after the time-out's edge)
     - ``power_request`` stays low and the count of low cycles starts again.
       ``OFF`` follows at the end of the 256th consecutive cycle with
       ``power_good`` low.
   * - Write to ``POWER_TIMEOUT`` while waiting in ``REQUEST``
     - The wait in progress keeps the value that the sequencer took as it
       entered ``REQUEST``. The new value applies from the next power-up.
   * - ``smp_rst_n`` after a fault or time-out, in ``CLAMP``,
       ``SLICE_RESET`` or ``RELEASE``
     - As at any other time, the state becomes ``WAIT_OFF`` with the clamps
       closed and ``power_request`` low. ``POWER_FAULTS``, ``POWER_TIMEOUT``
       and ``STATUS[14]`` reset to 0 and the wait in ``RELEASE`` is
       cancelled, so ``OFF`` follows as soon as the synchronized
       ``power_good`` is low. The block then no longer keeps
       ``power_request`` low for 256 cycles.

Register access and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Access in flight when ``smp_rst_n`` asserts alone, or a request
       raised during it
     - Held, with ``reg_ack`` low, and made once the ``smp_clk`` side is out
       of reset. It then sees the reset values of the registers and the
       kept contents of the master table.
   * - Access in flight when ``reg_rst_n`` asserts alone
     - ``reg_ack`` goes low. The access is either made or not (order free).
       No new request is taken until the port's internal handshake is idle.
       A request still held after the release is taken only after
       ``reg_req`` has been low for a ``reg_clk`` edge, unless its
       direction, address or data differ from those held through the reset.
   * - Request during both resets
     - Not taken until both have ended.
   * - Access while ``slice_reset`` is high (power states ``WAIT_OFF`` to
       ``RESET``, ``SLICE_RESET``, ``RELEASE``, and ``CLAMP`` after a fault
       in ``RESET``)
     - Served as usual. Table writes are stored and reach the slices with
       the next reload.
   * - ``smp_rst_n`` alone while the slices are on
     - The power state becomes ``WAIT_OFF``: the clamps close and
       ``power_request`` falls with the reset, and ``slice_reset`` rises. The
       regulator then takes ``VDD_SW`` down, and the block reaches ``OFF``
       once the synchronized ``power_good`` is low.

The 125 MHz grade
-----------------

At the 125 MHz grade (specification, *The 125 MHz grade*) three figures
differ from the tables above:

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz grade
     - 125 MHz grade
   * - ``smp_clk``
     - 115 MHz
     - 125 MHz
   * - ``POWER_TIMEOUT`` unit
     - 256 ``smp_clk`` cycles, 2.226 us
     - 256 ``smp_clk`` cycles, 2.048 us
   * - Consecutive cycles with the synchronized ``power_good`` low that end
       the wait in ``RELEASE`` after a fault or a time-out
     - 256
     - 279

Every row of *Requests that meet* holds at the grade with 279 in place of
256. After a fault or a time-out, a high ``power_good`` in ``RELEASE``
starts the count again, and ``OFF`` follows at the end of the 279th
consecutive cycle with ``power_good`` low. ``smp_rst_n`` cancels that wait
as it does at 115 MHz.

Release 1.3
-----------

Release 1.3 (specification, *Release 1.3*) has the ports, pin order,
registers and figures of the 125 MHz grade. ``ID`` reads its own value (see
*Register map*), and two ports change their role while ``test_mode`` is high
or falls:

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.2
     - Release 1.3
   * - ``power_good``
     - reaches the sequencer through its synchronizer only
     - also clears the clamp register asynchronously while ``test_mode`` is
       high
   * - ``test_mode``
     - no rule for its fall
     - falls only while ``smp_rst_n`` is low

The rows below add to *Requests that meet* at release 1.3. Every other row
holds there as at the 125 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``power_good`` falls while ``test_mode`` is high, in ``shift``, in
       ``capture`` or with the clocks stopped
     - The clamp register is cleared at once, and every slice output reaches
       the top as 0 within one 8 ns cycle of the pin. The clear changes
       nothing else, and ``power_request`` keeps its value.
   * - ``power_good`` rises again while ``test_mode`` is high
     - The clamps stay closed until test mode is left, because the clamp
       register's D input is its own output in test mode.
   * - ``power_good`` already low when ``test_mode`` rises
     - The clamp register is cleared as ``test_mode`` rises.
   * - ``power_good`` high throughout test mode
     - The clamp register holds its value, as in release 1.2.
   * - ``smp_rst_n`` asserted while ``test_mode`` is high
     - The clamp register and the ``power_request`` register are not reset.
       The clamp register follows ``power_good`` alone, and
       ``power_request`` holds. The rest of the ``smp_clk`` logic resets as
       the specification's *Resets* says.
   * - ``test_mode`` falls while ``smp_rst_n`` is low
     - The clamp register and the ``power_request`` register reset: the
       clamps stay closed, ``power_request`` falls and the power state is
       ``WAIT_OFF``. ``OFF`` follows once the synchronized ``power_good`` is
       low after the reset, and the slices stay off until a power-up
       command.
   * - ``test_mode`` falls while ``smp_rst_n`` is high
     - Not allowed. After a trip the clamps can open at the next edge on a
       slice whose rail has gone.

Release 2.0
-----------

Release 2.0 (specification, *Release 2.0*) serves a channelizer with 512
channels a sweep. It has the ports, registers and protocols of release 1.3,
at the 115 MHz line's figures: ``smp_clk`` at 115 MHz, a ``POWER_TIMEOUT``
unit of 256 cycles (2.226 us), and 256 consecutive cycles with the
synchronized ``power_good`` low to end the wait in ``RELEASE``. Every
channel field is one bit wider, and the blocks of the stream are twice as
long.

Ports
~~~~~

Of the top ports only the channel of each sample group changes:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``sample{k}_channel``
     - in
     - 9
     - smp_clk
     - channel of the beat, 0 to 511

The top then has 401 signal ports, 236 of them on the south edge for the
samples (397 and 232 in releases 1.x). Along the south edge each group runs
``sample{k}_data[0]`` to ``sample{k}_data[47]``, ``sample{k}_channel[0]`` to
``sample{k}_channel[8]``, ``sample{k}_sweep`` and ``sample{k}_valid``, west to
east, with the rules of *Pin order*. The physical plan places them
(*Radiometer back end physical plan*).

A slice has these ports at release 2.0:

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Dir
     - Width
     - Function
   * - ``sample_data``, ``sample_channel``, ``sample_sweep``,
       ``sample_valid``
     - south
     - in
     - 48, 9, 1, 1
     - beat, channel 0 to 511, first beat of a sweep, beat present
   * - ``smp_clk``
     - north
     - in
     - 1
     - sample clock
   * - ``slice_reset``, ``accumulate_enable``
     - north
     - in
     - 1, 1
     - as in *Slice ports*
   * - ``integration_sweeps``, ``integration_phase``
     - north
     - in
     - 16, 16
     - integration length and phase in pairs of 1,024 beats
   * - ``phase_state``, ``phase_blank``
     - north
     - in
     - 1, 1
     - latched at pair starts
   * - ``coef_write``, ``coef_channel``, ``coef_data``
     - north
     - in
     - 1, 9, 32
     - coefficient RAM write
   * - ``bist_start``, ``scan_en``, ``test_mode``, ``scan_in``
     - north
     - in
     - 1, 1, 1, 4
     - BIST start and scan
   * - ``dump_valid``, ``dump_part``, ``dump_channel``, ``dump_data``
     - north
     - out
     - 1, 1, 9, 96
     - dump bus, ``dump_data`` laid out as in the specification
   * - ``pair_start``, ``bist_done``, ``bist_fail``, ``scan_out``
     - north
     - out
     - 1, 1, 1, 4
     - pair start, BIST status and scan

That is 114 outputs a slice, 456 in all, every one behind a clamp at the
top. A slice has 259 signal pins: 59 on the south edge, and 86 inputs and 114
outputs on the north edge.

Registers
~~~~~~~~~

The register map is that of release 1.3 with these fields:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields at release 2.0
   * - 0x00
     - ``ID``
     - R
     - ``0x5244_3531``
   * - 0x0F
     - ``POWER_TIMEOUT``
     - RW
     - [15:0] time-out of ``REQUEST`` in units of 256 ``smp_clk`` cycles
       (2.226 us), 0 disables; reset 0
   * - 0x10
     - ``TABLE_ADDRESS``
     - RW
     - [10:0] master table word ``{slice[1:0], channel[8:0]}``; reset 0,
       bits 31 to 11 read 0

For example, the gain of slice 2, channel 300 is at ``TABLE_ADDRESS``
0x52C, and it sits in table 1 at word 300. ``INTEGRATION``, ``PHASE0`` to
``PHASE3`` and ``SWITCHING`` keep their fields and resets and count pairs
of 1,024 beats. Software that reads ``ID`` as ``0x5244_3531`` knows that
the block has 512 channels and that a ``POWER_TIMEOUT`` unit is 2.226 us.

Stream
~~~~~~

Each collected dump becomes one packet of 2,052 words:

.. list-table::
   :header-rows: 1

   * - Words
     - Position
     - Content
   * - 1
     - 0
     - header ``{8'hA5, 6'b0, slice[1:0], sequence[15:0]}``, ``axis_tuser``
       high
   * - 512
     - 1 to 512
     - cross real, channels 0 to 511
   * - 512
     - 513 to 1,024
     - difference
   * - 512
     - 1,025 to 1,536
     - cross imaginary
   * - 512
     - 1,537 to 2,048
     - total power
   * - 1
     - 2,049
     - statistics [31:0]
   * - 1
     - 2,050
     - statistics [63:32]
   * - 1
     - 2,051
     - status: bit 0 aborted, other bits 0; ``axis_tlast`` high

Word ``n`` of a block is channel ``n``, so the difference of channel 511 is
word 1,024. The header, statistics and status words keep their layout. The
count of accumulated beats in statistics [63:44] saturates at 1,048,575,
which an integration of 1,024 pairs or more reaches. The two cross blocks
leave at most one word every two cycles, and with ``axis_tready`` high they
take up to 1,025 and 1,026 cycles, each ending with an empty cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

Every row of *Requests that meet* holds at release 2.0, with 256 as the
count of low cycles in ``RELEASE``. So do the rows that *Release 1.3* adds
for test mode, with the clamps closed within one 8.695 ns cycle of the pin.
These rows change their figures:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome at release 2.0
   * - Register access to the master table
     - Waits at most 2,100 ``smp_clk`` cycles for a table cycle, or until
       the end of a top BIST run, or longer while an adaptation pass overlaps
       a reload.
   * - Reload in flight at a regulator fault
     - The reload stops at the fault's edge, as in release 1.1. The next
       power-up reloads all 2,048 words from the start.
   * - Beats during the clearing after ``slice_reset`` or a slice BIST run
     - Not accumulated. The clearing ends at most 1,032 cycles after the
       release.
   * - Part 1 of a collection
     - Complete after 512 part 1 beats. A collection with no dump beat from
       its slice for 1,024 cycles is aborted as before, and the silence
       time does not change.
   * - Two-port macro, port A read and port B write of one address in one
       cycle
     - The read is not issued and the write data is forwarded, at every
       address up to 511 of the 512-word RAMs and 1,023 of the cross RAM.
