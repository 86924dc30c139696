Radiometer back end specification
=================================

The block is the digital back end of a four-receiver pseudo-correlation
radiometer in IHP SG13G2. Each receiver's two hybrid outputs reach us from the
front-end channelizer as channelized complex samples. A slice per receiver
corrects the second chain by a per-channel complex gain, separates antenna and
reference by a sum and a difference, and integrates three spectra per channel:
the phase-switched power difference, the total power and the cross product of
the separated outputs. Four identical slices sit on the switched supply
``VDD_SW``. The top on ``VDD`` collects their dumps, streams them out on a
32-bit AXI4-Stream link, nulls each channel's cross product by adapting its
gain, keeps the master copy of the gains and sequences the slices' power.

The port and register tables, and the outcome wherever two requests meet on one
address or resource, are in the interface document (*Radiometer back end
interface*). The floorplan and the derivation of sizes and margins are in
*Radiometer back end physical plan*.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``smp_clk``
     - 115 MHz, period 8.695 ns, all sample, slice and top logic
   * - ``reg_clk``
     - 25 MHz, period 40 ns, register port only, asynchronous to ``smp_clk``
   * - ``SAMPLES_PER_BEAT``
     - 2 (accepted values 1 and 2), set in ``radiometer_pkg``
   * - Channels a sweep
     - 256
   * - Sample rate of each stream
     - 115 MHz times ``SAMPLES_PER_BEAT``, 230 MS/s at 2

Release 1.2 adds a 125 MHz grade of the block. It differs from the 115 MHz
grade only as *The 125 MHz grade* at the end of this document says. Release
1.3 is a revision of the 125 MHz grade, described in *Release 1.3* after it.
Release 2.0 is a derivative for a channelizer with 512 channels a sweep, at
115 MHz, described in *Release 2.0* at the end. Everything before that
section is written for 256 channels. Release 2.1 is release 2.0 with less
power, described in *Release 2.1* after it.

Number formats
--------------

Every value is two's complement unless it is called unsigned.

Beat
  A beat carries ``SAMPLES_PER_BEAT`` lanes. Lane ``n`` occupies
  ``sample_data[24n+23:24n]`` as ``{h2_q, h2_i, h1_q, h1_i}``, each a 6-bit
  integer from -32 to 31. With one sample a beat, bits 47 to 24 are ignored.

Gain
  A coefficient word is ``{g_re[15:0], g_im[15:0]}`` with ``g_re`` in bits 31
  to 16. Both parts have 14 fraction bits, so the range is -2 to
  2 - 2^-14. A gain of 1.0 is ``0x4000_0000``.

Sums
  Difference, cross real and cross imaginary sums are 32-bit signed. The total
  power sum is 32-bit unsigned. Every sum saturates: signed sums at -2^31 and
  2^31 - 1, the total power at 2^32 - 1.

Signal processing in a slice
----------------------------

For each lane of an accepted beat, with ``h1 = h1_i + j h1_q`` and
``h2 = h2_i + j h2_q``:

1. Correction. ``p = g * h2`` at full precision (14 fraction bits), then
   ``u = p >>> 12`` on each part (arithmetic shift, rounding toward minus
   infinity), which leaves 2 fraction bits.
2. Sum and difference. ``a = 4 h1 + u`` and ``r = 4 h1 - u``, each part in
   units of 1/4. The difference is always first chain minus corrected second
   chain.
3. Products, in units of 1/16:

   - ``pa = a_re^2 + a_im^2`` and ``pr = r_re^2 + r_im^2``
   - ``xr = a_re r_re + a_im r_im`` (the real part of ``a conj(r)``)
   - ``xi = a_im r_re - a_re r_im`` (the imaginary part of ``a conj(r)``)

4. Beat sums over the lanes, each rounded to integer units by
   ``round(v) = (v + 8) >>> 4``:

   - ``D = round(sum(pa - pr))``
   - ``T = round(sum(pa + pr))``
   - ``XR = round(sum(xr))`` and ``XI = round(sum(xi))``

5. Phase sign. ``s = +1`` when the beat's applied phase state is 0 and
   ``s = -1`` when it is 1. The products that the beat adds are
   ``d = s D``, ``t = T``, and ``x = XR`` on an even sweep or ``x = s XI`` on
   an odd sweep. A blanked beat adds ``d = t = x = 0`` and still runs its
   read-modify-write.

The largest magnitudes are ``|a| <= 640`` a part, ``pa <= 819,200``, and
``T <= 204,800`` a beat at two lanes, so 32-bit sums hold at least 10,000
full-scale beats a channel. Saturation guards longer integrations.

Sweeps, pairs and integrations
------------------------------

A beat is accepted when ``sample{k}_valid`` is high. ``sample{k}_sweep`` marks
the first beat of a sweep, and a sweep carries every channel once, in any
order. The slice processes any channel sequence correctly, including one
channel on consecutive beats. In a dump sweep every beat returns its channel's
sum and restarts it, so a channel that repeats within a dump sweep (which the
front end never sends) is dumped twice, and the buffer keeps the later one.

After ``slice_reset`` the slice ignores beats until the first sweep marker,
which starts sweep 0. Sweeps are counted from there. Sweeps ``2m`` and
``2m+1`` form pair ``m``, and the beat that carries the sweep marker of an even
sweep is a pair start. At every pair start the slice

* latches ``phase_state`` and ``phase_blank``, which then apply to every beat
  of that pair,
* samples ``accumulate_enable``,
* advances its pair counter, which counts from 0 to
  ``integration_sweeps - 1`` and wraps (``integration_sweeps`` counts pairs;
  0 acts as 1), so pair ``m`` after ``slice_reset`` has counter
  ``m mod integration_sweeps`` and the first pair has 0, and
* drives ``pair_start`` high for one cycle.

A pair whose counter equals ``integration_phase`` is a dump pair while the
slice accumulates. ``integration_phase`` must be below ``integration_sweeps``.

Accumulation
------------

Each quantity has its own two-port RAM, read on port A and written on port B:

.. list-table::
   :header-rows: 1

   * - Sum
     - Macro
     - Address
   * - Difference
     - 2P 256x32
     - channel
   * - Total power
     - 2P 256x32
     - channel
   * - Cross product
     - 2P 512x32
     - ``{sweep parity, channel}``, so even sweeps hold cross real and odd
       sweeps cross imaginary

Every accepted beat of an accumulating pair reads the three sums of its channel,
adds its products with saturation and writes them back. A beat whose channel is
still in flight takes the pending sum by a bypass, so the result is always the
sum over every earlier beat. When a port A read and a port B write meet on one
address in one cycle, the read is not issued and the write data is forwarded
instead. Every RAM wrapper asserts that a macro never sees one address on both
ports in one cycle.

Starting and stopping
  ``accumulate_enable`` is sampled at pair starts. A slice that does not
  accumulate starts at the next pair start whose counter equals
  ``integration_phase`` with the enable high. That first pair runs as a silent
  dump: each read-modify-write writes the new product alone and no dump beat
  is sent. A slice that accumulates stops at the first pair start with the
  enable low. The pair in progress, dump pair or not, always completes.

Clearing
  After ``slice_reset`` is released, and after every slice BIST run, the slice
  writes zero to every word of its three accumulator RAMs through port B, one
  address a cycle for 512 cycles. It accepts no beat for accumulation until
  the clearing is done, which is at most 520 cycles after the release.

Dump
----

A dump pair sends one dump beat for every accepted beat. Its read-modify-write
returns the old sum on the dump bus and writes the new product alone, so the
first beats of the next integration are never lost.

.. list-table::
   :header-rows: 1

   * - Part
     - Sweep
     - ``dump_data[31:0]``
     - ``dump_data[63:32]``
     - ``dump_data[95:64]``
   * - 0
     - even sweep of the dump pair
     - difference
     - total power
     - cross real
   * - 1
     - odd sweep of the dump pair
     - cross imaginary
     - statistics [31:0]
     - statistics [63:32]

``dump_channel`` gives the beat's channel and ``dump_part`` its part. Dump beats
leave in the order of their sample beats and can be spaced like them. A beat
reaches the slice's dump bus 12 cycles after its sample beat at the sample
pins, and the top's collector 14 cycles after it.

Every quantity integrates the same pairs: the ``integration_sweeps`` pairs
before the dump pair. The difference and total power cover both sweeps of each
pair, cross real the even sweeps and cross imaginary the odd ones.

Statistics
  Counted over the same pairs, and carried by every part 1 beat:

  .. list-table::
     :header-rows: 1

     * - Bits
       - Count (each saturates at its largest value)
     * - 11:0
       - clipped samples of hybrid output 1, blanked beats included
     * - 23:12
       - clipped samples of hybrid output 2, blanked beats included
     * - 43:24
       - blanked beats
     * - 63:44
       - accumulated beats, blanked ones included

  A lane's sample of a hybrid output is clipped when its I or Q value is -32 or
  31. Each lane counts.

Phase switching
---------------

``phase_switch[k]`` drives the phase switch of receiver ``k``. The switching
register gives ``P``, the number of pairs in each half period of the switch
(0 stops switching, 1 acts as 2). The sequencer of slice ``k`` counts the
``pair_start`` pulses ``j = 0, 1, 2, ...`` from the slice since its last
``slice_reset``:

* at pulse ``j`` with ``j mod P = P - 1`` it raises ``phase_blank`` of slice
  ``k``, so the next pair is blanked;
* at pulse ``j > 0`` with ``j mod P = 0`` it toggles ``phase_switch[k]`` and
  ``phase_state`` of slice ``k``, and lowers ``phase_blank``.

So the pair in which a switch changes is blanked whole, and the state that the
slice applies changes at the next pair start, when the front end has settled.
Every channel and both sweep parities see the same number of blanked beats, and
the statistics report it. The front end's latency plus its settling time must
be under one pair (512 beats). While ``slice_reset`` is asserted, the
sequencer of that slice is held at ``j = 0``, with ``phase_switch[k]``,
``phase_state`` and ``phase_blank`` low. The switching register is written
only while the slices are off.

Readout buffer and stream
-------------------------

The top collects one dump at a time into two single-port 256x64 buffers:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Row ``c``, bits 31:0
     - Row ``c``, bits 63:32
   * - 0
     - difference
     - cross real
   * - 1
     - cross imaginary
     - total power

Part 0 beats write both buffers (buffer 1's upper half by bit mask), part 1
beats write buffer 1's lower half. A collection starts at the first part 0 beat
of a slice while the buffer is free, and the buffer stays busy until the stream
has read its last row. The stream reads at most five words ahead of the word
waiting at the port. The buffer is free from the third cycle after the stream
issues the read of the last total power row, two cycles before that word is
offered with ``axis_tready`` high. A dump whose first part 0 beat arrives
while the buffer is busy is dropped whole, and the dropped-dump counter counts
it. If two slices start in the same cycle with the buffer free, the lower
slice number is collected and the other dump is dropped. Beats of a dump that
is not being collected are ignored.

A collection whose slice sends no dump beat for 1024 cycles is aborted and
counted. Aborted in part 0, it sends nothing and frees the buffer. Aborted in
part 1, its packet is sent in full with the aborted flag set, the rows that
were not written hold older data, and the imaginary adaptation pass is skipped.
Silence ends no dump: a part 0 beat starts a new dump only after that slice's
part 1 beats, or as its first beat after ``slice_reset``. The rest of an
aborted or dropped dump is therefore ignored, and the slice's next packet
comes from its next dump pair.

A regulator fault (see *Power sequence*) aborts a collection in the same way.
Whenever the clamps are closed, a collection in part 0 or part 1 is aborted at
the next edge and counted in ``DUMPS_ABORTED``, with the same outcome as the
silence abort. The fault's edge closes the clamps, a dump beat that was already
registered behind them can still be written in the following cycle, and the
abort comes at the edge after that. It wins over a part 1 beat that would have
completed the packet in the same cycle. While the clamps are closed no
collection starts, and a part 0 beat that arrives then is neither collected
nor counted as dropped. A packet whose part 1 was already complete streams out
as usual. An ordinary power-down closes the clamps only after the drain has
seen no collection running, so this abort is never seen without a fault.

Each collected dump becomes one packet of 1028 words:

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 1
     - header ``{8'hA5, 6'b0, slice[1:0], sequence[15:0]}``, ``axis_tuser``
       high
   * - 256
     - cross real, channels 0 to 255
   * - 256
     - difference
   * - 256
     - cross imaginary
   * - 256
     - total power
   * - 1
     - statistics [31:0]
   * - 1
     - statistics [63:32]
   * - 1
     - status: bit 0 aborted, other bits 0; ``axis_tlast`` high

``sequence`` counts the packets sent since ``smp_rst_n``, from 0. The header
leaves once the first part 1 beat arrives. With the stream idle it is offered
21 cycles after the first beat of the dump pair's odd sweep at the sample
pins. The cross real block follows at most one word every two cycles, paced by
the adaptation engine. The cross imaginary block waits until part 1 is
complete (256 part 1 beats) and is paced the same way. The difference and
total power blocks may go at one word a cycle.
``axis_tvalid`` may drop between words, and once high stays high with stable
data until ``axis_tready``. ``axis_tready`` drives only a skid register.

With ``axis_tready`` high, a slot takes 256 cycles of part 0, then at most
1 + 513 + 256 + 514 + 256 + 3 stream cycles, 1,799 cycles in all, under the
2,048 beats of 8 sweeps. Cross words are issued on alternate cycles only, and
each cross block ends with an empty cycle. Phases programmed at least 4 pairs
apart therefore keep one dump in the buffer at a time, and an integration of
16 pairs or more in multiples of 4 gives four equal quarters. This assumes
that the four sample streams start their sweeps within 200 cycles of each
other and run without gaps, as the channelizer delivers them.

Adaptation
----------

With adaptation enabled, each packet of slice ``k`` updates that slice's 256
gains in the master table, with ``mu`` from the adaptation register. The
imaginary parts are left alone when the packet is aborted, because its cross
imaginary block is incomplete.

* real part, from the cross real word ``XR_c`` as the stream reads it:
  ``g_re <- sat16(g_re + (XR_c >>> mu))``
* imaginary part, from the cross imaginary word ``XI_c`` and the sign of the
  difference word ``D_c`` read from buffer 0 alongside:
  ``g_im <- sat16(g_im - (XI_c >>> mu))`` when ``D_c >= 0`` and
  ``g_im <- sat16(g_im + (XI_c >>> mu))`` otherwise

``sat16`` clips to -32768 and 32767. The sign of the real update raises the
gain when chain 1 is the stronger, because the cross real sum is
``|h1|^2 - |g h2|^2`` a sample. The imaginary part of ``a conj(r)`` changes
sign with the phase switch, so the slice accumulates ``s XI``, and its mean is
the antenna minus reference power times the gain's phase error. The sign of the
difference sum supplies the sign of that power difference.

Each update is an atomic read-modify-write of the master word: no access by
another requester (reload or register port) falls between its read and its
write. The engine's own accesses interleave, so the read of channel ``c+1``
falls between the read and the write of channel ``c``, and no word is read
twice in a pass. The new word is also sent
to the slice's coefficient RAM while the slices are running (power states
``RELOAD``, ``ON``, ``DRAIN`` and ``BIST_DRAIN``).

Master coefficient table
------------------------

Two single-port 512x32 macros on ``VDD`` hold the 1,024 gains. Slices 0 and 1
are in table 0 and slices 2 and 3 in table 1, at address
``{slice[0], channel}``. The table has one access a cycle and serves, in
priority order, the adaptation engine, the reload and the register port. Its
contents are kept through every slice power cycle and through ``smp_rst_n``.

A reset that changed a macro pin between clock edges could leave a write half
done, so no register that forms a table access is cleared at once. The macro
address and data registers have no reset. Their enables and every register
that feeds them through logic (the requesters, the access's address and data,
and the read capture that a write merges) take the table reset, a one-flop
copy of ``smp_rst_n`` that asserts just after a clock edge, or the reset pin
itself while scan shifts. The access registered at that edge is dropped with
the enables.

Every access that the slices must see goes out on the coefficient bus and
reaches the slices' pins three cycles after the macro makes the access, so the
slices receive writes in the table's own order:

* an adaptation write or a register write, while the slices are running;
* a reload read, which sends the word just read.

Reload
  After power-up, and after a slice BIST run, the top copies all 1,024 words
  to the slices, slice 0 channel 0 first. A register write to a word that the
  reload has already copied is sent to the slice as well, so the slice and
  the table agree at the end whatever the order.

  A regulator fault stops a reload in flight. From the fault's edge the reload
  makes no further read and no coefficient bus word goes out, and the table
  serves the adaptation engine and the register port alone. The next power-up
  reloads all 1,024 words, again from slice 0 channel 0.

Coefficient writes at a slice
  A write presented at the slice's pins applies to every beat presented at its
  sample pins in the same cycle or later.

Power sequence
--------------

``power_request`` and ``power_good`` form a four-phase handshake with the
regulator outside the block. ``power_good`` passes through a two-stage
synchronizer whose stages reset to 1, so that ``WAIT_OFF`` cannot see a
false low before the first real sample.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Outputs and exit
   * - ``WAIT_OFF``
     - 0
     - after ``smp_rst_n``; clamps closed, ``slice_reset`` high,
       ``power_request`` low; to ``OFF`` once ``power_good`` is low
   * - ``OFF``
     - 1
     - as above; a pending power-up starts ``REQUEST``
   * - ``REQUEST``
     - 2
     - ``power_request`` high; to ``RESET`` once ``power_good`` is high, or
       to ``RELEASE`` at the time-out
   * - ``RESET``
     - 3
     - ``slice_reset`` held 64 cycles with ``smp_clk`` running
   * - ``RELOAD``
     - 4
     - ``slice_reset`` low, clamps open, reload of 1,024 words; the slices
       clear their accumulators alongside; to ``ON`` when the reload ends
   * - ``ON``
     - 5
     - ``accumulate_enable`` high; a pending power-down starts ``DRAIN``, a
       slice BIST start ``BIST_DRAIN``
   * - ``DRAIN``
     - 6
     - ``accumulate_enable`` low; waits at least 32 cycles, and until no
       collection is running and no slice has sent a dump beat for 1024
       cycles
   * - ``CLAMP``
     - 7
     - clamps close, one cycle
   * - ``SLICE_RESET``
     - 8
     - ``slice_reset`` high, one cycle
   * - ``RELEASE``
     - 9
     - ``power_request`` low; to ``OFF`` once ``power_good`` is low, or
       after a fault or time-out once it has been low for 256 consecutive
       cycles
   * - ``BIST_DRAIN``
     - 10
     - as ``DRAIN``, then ``BIST``
   * - ``BIST``
     - 11
     - ``bist_start`` to every slice for one cycle, wait for every
       ``bist_done``, then ``RELOAD``

A power-up or power-down command is held as pending, the later command
replacing the earlier one. It is taken in ``OFF`` or ``ON`` and dropped when it
asks for the state that already holds. So a request that arrives mid-sequence
waits for the sequence to finish, and power-up starts only once ``power_good``
has been seen low. The clamp register drives every clamp in one cycle, so the
clamps are closed before ``power_request`` falls and before the regulator can
cut ``VDD_SW``. While the slices are off, the top runs on, and every slice
output reaches the top as 0. The registers beside the clamps reset to 0 with
``smp_rst_n`` and hold 0 while the clamps are closed.

Regulator fault
  The regulator cuts ``VDD_SW`` on its own when it sees an over-current in a
  slice, without waiting for ``power_request`` to fall. It drops
  ``power_good`` at least 50 ns before the rail leaves its operating range. A
  low synchronized ``power_good`` in ``RESET``, ``RELOAD``, ``ON``, ``DRAIN``,
  ``BIST_DRAIN`` or ``BIST`` is a fault. At the edge that ends that cycle
  (the fault's edge) the state goes to ``CLAMP``, whatever transition it
  would otherwise have made (the last reset cycle, the end of the reload, a
  command, a quiet drain or a finished slice BIST). At the same edge the clamps close,
  ``accumulate_enable`` falls and the pending command is dropped, together
  with any power command that arrives in that cycle. ``power_request`` stays
  high until ``RELEASE``, as in a power-down. ``slice_reset`` keeps its value
  in ``CLAMP``, so a fault in ``RESET`` keeps the slices in reset throughout.
  ``CLAMP``, ``SLICE_RESET`` and ``RELEASE`` then follow as usual, and a low
  ``power_good`` in ``CLAMP`` or ``SLICE_RESET`` changes nothing. Each fault
  is counted in ``POWER_FAULTS[15:0]`` and sets ``STATUS[14]``. There is no
  automatic restart. The slices stay off until software writes a new
  power-up command.

  The path from the fall of ``power_good`` at the pin to closed clamps takes
  at most three ``smp_clk`` edges, two in the synchronizer and one at the clamp
  register. That is 26.1 ns plus the clamp net's delay. The clamp net is timed
  to reach every clamp within one cycle, so the whole path stays under
  34.8 ns, inside the 50 ns that the regulator gives.

Time-out
  ``POWER_TIMEOUT`` bounds the wait in ``REQUEST``, in units of 256 cycles
  (2.226 us). The sequencer takes the value ``T`` as it enters ``REQUEST``,
  and counts it down in units of 256 cycles, so that the end of the wait is a
  match with constants rather than a comparison with the register in the
  clamp register's cone. With ``T`` above 0, ``REQUEST`` lasts at most
  ``256 T`` cycles. If the synchronized
  ``power_good`` is still low in the cycle where the count reaches ``256 T``,
  the state goes to ``RELEASE`` and ``power_request`` falls at that edge. If
  it is high in that cycle, it wins and the state goes to ``RESET``. A
  time-out is counted in ``POWER_FAULTS[31:16]``, sets ``STATUS[14]`` and
  drops the pending command, as a fault does. ``POWER_TIMEOUT`` resets to 0,
  which disables the time-out, because release 1.0 sets no bound on the
  regulator's ramp.

Release after a fault or time-out
  After a fault or a time-out, ``RELEASE`` goes to ``OFF`` only at the end of
  the 256th consecutive cycle in ``RELEASE`` with the synchronized
  ``power_good`` low. The count starts on entry to ``RELEASE``, and a cycle
  with ``power_good`` high starts it again from zero. ``power_request`` thus
  stays low for at least 256 cycles (2.226 us), long enough for a regulator
  that latches its trip to see it. The wait also keeps a stale synchronizer
  output from letting a power-up meet a rail that the regulator is still
  cutting, for example when ``power_good`` rises just before the time-out's
  edge. After an ordinary power-down ``RELEASE`` goes to ``OFF`` as soon as
  ``power_good`` is low. ``STATUS[14]`` stays set until a power-up reaches
  ``ON``.

With no fault, with ``power_good`` changing only in answer to
``power_request`` as described above, and with ``POWER_TIMEOUT`` at 0, every
port and register behaves as in release 1.0, cycle for cycle. The only
difference is that reads of 0x0E and 0x0F, which return 0 in release 1.0,
return ``POWER_FAULTS`` and ``POWER_TIMEOUT``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``smp_rst_n``
     - 320 ns (8 ``reg_clk`` periods)
     - resets all ``smp_clk`` logic of the top: registers to their reset
       values, power state ``WAIT_OFF`` (which closes the clamps and drops
       ``power_request``), stream idle with ``axis_tvalid`` low, counters to
       0. The master table keeps its contents: the access that the macros
       take at the first ``smp_clk`` edge after the assertion was formed
       before it and is made whole, and later ones are dropped. A register
       access that is in flight is held and performed once the reset has
       ended, in the fifth cycle after the one in which ``smp_rst_n`` rises.
   * - ``reg_rst_n``
     - 320 ns
     - resets the register port's ``reg_clk`` side. ``reg_ack`` is low. An
       access in flight is either performed or not, and the port takes no new
       request until its internal handshake is idle.
   * - ``slice_reset``
     - 64 ``smp_clk`` cycles, driven by the top
     - resets a slice's registers and starts its clearing

Both top resets assert asynchronously and are released through two-stage
synchronizers in their own domain. While a domain is in reset, no port accepts
a transfer into it: ``reg_ack`` stays low until the ``smp_clk`` side is out of
reset, and ``axis_tvalid`` stays low. In ``test_mode`` the synchronizers are
bypassed from the reset pins.

Register port
-------------

A four-phase handshake on ``reg_clk``: the host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block performs the
access on ``smp_clk`` and raises ``reg_ack`` with ``reg_rdata`` valid, the host
drops ``reg_req``, and the block drops ``reg_ack``. The request crosses into
``smp_clk`` by a synchronized level with the address and data held. An access
to the master table waits for a free table cycle, at most 1,100 ``smp_clk``
cycles, or until the end of a top BIST run, or longer in the rare case that an
adaptation pass overlaps a reload. After ``reg_rst_n`` the register port does
not take a request that was held through the reset until it has seen
``reg_req`` low. A request raised at the release with another direction,
address or data is a new one and is taken. The register map is in the
interface document.

Memory BIST
-----------

Each level has one controller that runs a March C- test (w0 up; r0 w1 up;
r1 w0 up; r0 w1 down; r1 w0 down; r0 down, with all-zero and all-one words)
through the BIST port of every macro of that level, one macro after another. A
macro is idle (``MEN`` and ``BIST_MEN`` low) in the cycle before and after its
``BIST_EN`` changes. A run destroys the contents.

* Slice: the command is taken only in power state ``ON`` and otherwise refused
  with the refusal flag set. ``bist_start`` high for one cycle starts a run
  when none is running;
  ``bist_done`` falls at the start and rises at the end, and ``bist_fail`` is
  valid while ``bist_done`` is high. The slice then clears its accumulators,
  and the top reloads the coefficients. A run takes exactly 12,842 cycles:
  with ``bist_start`` high in cycle 0, ``bist_done`` is high again from cycle
  12,842. ``slice_reset`` clears ``bist_done`` and ``bist_fail``, and both
  stay low until a run ends.

  "Slice run done" (``BIST_STATUS[8]``) is cleared at the edge where the power
  sequencer receives the command, one cycle after the ``COMMAND`` write, and
  set with the fail bits when the run ends. A refused command leaves it as it
  is. A fault in ``BIST_DRAIN`` or ``BIST`` abandons the run. Run done then
  stays low and the fail bits keep their old values, even when the run ends
  in the fault's cycle. A command that reaches the sequencer in the fault's
  cycle or in the next clears run done and starts nothing, so an earlier
  result never reads as done.
* Top: the command starts a run over the four top macros only if the master
  table has not been written since ``smp_rst_n`` (by the register port or the
  adaptation engine), no top run is going on, the buffer is free and the power
  state is ``WAIT_OFF`` or ``OFF``. Otherwise the command is refused and the
  refusal flag is set. Note that ``smp_rst_n`` keeps the table but clears the
  written flag, so a top run after a reset is allowed and destroys the table.
  ``STATUS[10]`` rises two cycles after the command's write is made and stays
  high for exactly 15,378 cycles: ten accesses a word over 1,536 words, three
  cycles a macro around its ``BIST_EN`` changes, and six guard cycles at the
  start and end. A power-up command waits in ``OFF`` while a top run is on,
  and ``power_request`` rises one cycle after ``STATUS[10]`` falls.

A failing run sets the bit of its level in ``BIST_STATUS`` (bit ``k`` for
slice ``k``, bit 4 for the top). The failing macro is not reported.

A ``COMMAND`` write that sets a power bit and a BIST bit performs the power
command and refuses the BIST command. A write that sets both BIST bits and
no power bit takes or refuses each BIST command as if it were written alone,
and sets ``STATUS[11]`` when either is refused.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
   * - ``func``
     - ``test_mode`` and ``scan_en`` low, both clocks at their rates
   * - ``off``
     - as ``func`` with the slices unpowered and the clamps closed
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high, both clocks at 40 ns
   * - ``capture``
     - ``test_mode`` high, ``scan_en`` low, functional periods

Full scan with four chains in each slice and five in the top (four on
``smp_clk``, one on ``reg_clk``). No chain leaves its level or ends on a
synchronizer's first stage. The clamp register and the ``power_request``
register are kept out of the chains and hold their value while ``test_mode`` is
high, ``smp_rst_n`` included, so shifting never opens a clamp or toggles the
regulator. In releases 1.0 to 1.2 this leaves one limit. A regulator trip
while ``test_mode`` is high is not clamped, because the clamp register holds.
The instrument never runs in test mode, so the limit applies only on the
tester. Release 1.3 removes the limit (see *Release 1.3*). While ``scan_en``
is high every top macro is idle, so the master
table keeps its contents through a scan test. The slices' macros are not held
and lose theirs, which the clearing and reload after power-up restore. The tester sets
the power state through the register port before it raises ``test_mode``.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable tied
to ``scan_en``.

The 125 MHz grade
-----------------

The 125 MHz grade serves a front end whose channelizer delivers 250 MS/s a
stream. It has the function of release 1.1 with one change, the wait in
``RELEASE`` after a fault or a time-out, which keeps its time rather than its
cycle count.

.. list-table::
   :header-rows: 1

   * - Item
     - 115 MHz grade
     - 125 MHz grade
   * - ``smp_clk`` in ``func``, ``off`` and ``capture``
     - 115 MHz, period 8.695 ns
     - 125 MHz, period 8.000 ns
   * - Sample rate of each stream
     - 230 MS/s at two samples a beat
     - 250 MS/s at two samples a beat
   * - Wait in ``RELEASE`` after a fault or a time-out
     - 256 consecutive cycles with the synchronized ``power_good`` low,
       2.226 us
     - 279 consecutive cycles, 2.232 us

At the grade, *Release after a fault or time-out* holds with 279 in place of
256. The count starts on entry to ``RELEASE``, a cycle with ``power_good``
high starts it again from zero, and ``RELEASE`` goes to ``OFF`` at the end of
the 279th consecutive cycle with the synchronized ``power_good`` low. So
``power_request`` stays low for at least 2.226 us at both grades, as the
integration notes require the regulator to recognize (*Radiometer back end
integration notes*, *Regulator faults*). A 256-cycle wait would give only
2.048 us at 8.000 ns.

Every other count stays as specified in cycles, so the time behind it is 8%
shorter at the grade. A ``POWER_TIMEOUT`` unit is 256 cycles, 2.048 us. The
path from the fall of ``power_good`` at the pin to closed clamps is three
edges, 24.0 ns plus the clamp net's delay. The clamp net is timed within one
cycle, so the whole path stays under 32.0 ns, inside the regulator's 50 ns.

Apart from the length of that wait, the two grades behave the same at every
port and register, cycle for cycle.

Release 1.3
-----------

Release 1.3 is a revision of the 125 MHz grade. It keeps the grade's clock,
its counts and the function of release 1.2, with two changes. A regulator
trip while ``test_mode`` is high now closes the clamps, and ``ID`` reads a
value of its own, so that software can tell release 1.3 (and its
``POWER_TIMEOUT`` unit of 2.048 us) from releases 1.0 to 1.2. The interface
document gives both values of ``ID`` (*Register map*). Both levels carry spare
cells in their base layers, and the change is made in metal only, as the
physical plan describes (*Radiometer back end physical plan*).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - Regulator trip while ``test_mode`` is high
     - not clamped, the clamp register holds
     - the clamp register is cleared at once, without a clock edge
   * - Clamp register's asynchronous reset
     - ``smp_rst_n`` with ``test_mode`` low, none in test mode
     - ``smp_rst_n`` with ``test_mode`` low, ``power_good`` in test mode
   * - Leaving test mode
     - no rule
     - only with ``smp_rst_n`` low

Clamps in test mode
  While ``test_mode`` is high, the clamp register's asynchronous reset is
  taken from the ``power_good`` pin instead of the reset of ``smp_rst_n``. A
  low ``power_good`` therefore clears the register at once, in shift, in
  capture and with the clocks stopped, and keeps it cleared while it stays
  low. In test mode the register's D input is its own output, so when
  ``power_good`` rises again the register stays at 0 and the clamps stay
  closed until test mode is left. The release of the clear thus never
  changes the register and cannot leave it metastable. While ``power_good``
  stays high the register holds its value as in release 1.2, so shifting
  still never opens a clamp.

  The clear acts on the clamp register alone. ``power_request`` keeps its
  hold in test mode, and neither register is reset by ``smp_rst_n`` while
  ``test_mode`` is high. With ``test_mode`` low the clamp register resets
  with ``smp_rst_n`` as before.

  From the fall of ``power_good`` at the pin, the clamps close after the
  multiplexer in front of the register's reset pin, the register's
  reset-to-output delay and the clamp net. That path needs no clock edge and
  takes under one 8 ns cycle, well inside the regulator's 50 ns. With
  ``test_mode`` low the path is unchanged: three ``smp_clk`` edges plus the
  clamp net, under 32.0 ns (*The 125 MHz grade*).

Leaving test mode
  In release 1.3, test mode is left only with ``smp_rst_n`` low.
  ``smp_rst_n`` is asserted while ``test_mode`` is still high, and released
  only after ``test_mode`` has fallen and the reset has lasted at least its
  minimum length. Once ``test_mode`` is low, the clamp register and the
  ``power_request`` register reset with ``smp_rst_n``. The clamps stay
  closed, ``power_request`` falls and the sequencer starts from
  ``WAIT_OFF``, as after any ``smp_rst_n``. The slices then stay off until a
  power-up command.

  The rule matters after a trip. The last scan load can leave the sequencer
  in ``ON`` with both stages of the ``power_good`` synchronizer at 1. If
  ``test_mode`` fell with ``smp_rst_n`` high, the clamp register would take
  its next value from the sequencer, the clamps would open at the next edge,
  and the fault would close them only two edges later. For those two cycles
  the top would take unknown values from a slice whose rail has gone.

With ``test_mode`` low, release 1.3 behaves as release 1.2 at every port and
register, cycle for cycle. The only difference is the value that ``ID``
returns.

Release 2.0
-----------

Release 2.0 is the block's derivative for the instrument's next model, whose
channelizer delivers 512 channels a sweep over the same band. It keeps the
four slices, the pipeline, the clocks, the modes and the supplies, and it
runs at 115 MHz. Its function is that of release 1.3 at the 115 MHz line's
counts: release 1.1's fault response, with the wait of 256 cycles in
``RELEASE`` and a ``POWER_TIMEOUT`` unit of 256 cycles (2.226 us), and release
1.3's clamp clear from ``power_good`` in test mode, with the rule that test
mode is left only with ``smp_rst_n`` low (*Release 1.3*, *Clamps in test
mode* and *Leaving test mode*). Every per-channel memory is twice as deep,
and every count that follows the channel count grows with it. The sections above
hold for release 2.0 with the figures of this section in place of theirs.
The interface document gives the ports, registers and stream words
(*Radiometer back end interface*, *Release 2.0*).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (115 MHz)
     - Release 2.0
   * - Channels a sweep, and beats a sweep
     - 256
     - 512
   * - Beats a pair
     - 512
     - 1,024
   * - Channel index
     - 8 bits
     - 9 bits
   * - ``smp_clk``, ``reg_clk``
     - 8.695 ns, 40 ns
     - 8.695 ns, 40 ns
   * - ``SAMPLES_PER_BEAT``
     - 2 (1 or 2 accepted)
     - 2 (1 or 2 accepted)
   * - Gains in the master table
     - 1,024
     - 2,048
   * - Packet
     - 1,028 words
     - 2,052 words
   * - Clearing after ``slice_reset`` or a slice BIST run
     - 512 cycles, done at most 520 cycles after the release
     - 1,024 cycles, done at most 1,032 cycles after the release
   * - Dump slot at full ``axis_tready``
     - 1,799 cycles
     - 3,591 cycles
   * - Slice BIST run
     - 12,842 cycles
     - 25,642 cycles
   * - Top BIST run (``STATUS[10]`` high)
     - 15,378 cycles
     - 30,738 cycles
   * - Longest wait of a register access for a table cycle
     - 1,100 cycles
     - 2,100 cycles
   * - Wait in ``RELEASE`` after a fault or a time-out
     - 256 cycles
     - 256 cycles

The arithmetic, the number formats, the sums and their saturation, the pair
and integration rules in pairs, the phase-switch sequence, the adaptation
rule, the power states and their codes, and the register port's handshake
are as above.

Memories
  Each slice and the top keep four macros each, 20 in all, in the roles of
  releases 1.x.

  .. list-table::
     :header-rows: 1

     * - Memory
       - Macro
       - Address
     * - Coefficient, difference and total power RAMs of a slice
       - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, two-port
       - channel, 9 bits
     * - Cross product RAM of a slice
       - ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, two-port
       - ``{sweep parity, channel}``, 10 bits
     * - Readout buffers 0 and 1
       - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, single-port, two
       - row = channel, 9 bits
     * - Master table 0 (slices 0 and 1) and 1 (slices 2 and 3)
       - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``, single-port, two
       - ``{slice[0], channel}``, 10 bits

  The rules for the two-port macros (a port A read that meets a port B
  write of its address is not issued, and the write data is forwarded) and
  the single-port schedules of the buffers and the table are unchanged.

Clearing
  After ``slice_reset`` is released, and after every slice BIST run, the
  slice writes zero through port B to one address a cycle for 1,024 cycles,
  which covers the cross RAM's 1,024 words. The three 512-word RAMs take the
  lower nine bits of the same address, so each of their words is written
  twice. The slice accepts no beat for accumulation until the clearing is
  done, at most 1,032 cycles after the release (1,024 cycles and the
  margin of 8 cycles that releases 1.x also allow). The reload that runs alongside
  takes longer, so the clearing is always done before ``accumulate_enable``
  rises.

Sweeps, pairs and the front end
  A sweep carries each of the 512 channels once and a pair has 1,024 beats,
  so the pair blanked at a phase switch is 1,024 beats long and the front
  end's latency plus its settling time must be under 1,024 beats. Every
  channel order is processed correctly, including one channel on
  consecutive beats.

Statistics
  The layout of the statistics word is unchanged, because it fills the
  upper 64 bits of a part 1 dump beat and the two statistics words of the
  packet. A 20-bit count of blanked or accumulated beats saturates at
  1,048,575 beats. With 1,024 beats a pair, an integration of 1,024 pairs or
  more saturates the count of accumulated beats (2,048 pairs in releases
  1.x). The clip counts saturate at 4,095 as before.

Readout buffer and dump slot
  A collection writes 512 rows of each buffer, and part 1 is complete after
  512 part 1 beats. With ``axis_tready`` high, a slot takes 512 cycles of
  part 0, then at most 1 + 1,025 + 512 + 1,026 + 512 + 3 stream cycles
  (header, cross real at one word in two cycles, difference, cross imaginary
  at the same pace, total power and the trailer), 3,591 cycles in all. The
  cross imaginary block could start 512 cycles after the header, when part 1
  is complete, but the stream reaches it only after about 1,540 cycles, so
  the stream sets the slot. With the 200 cycles by which the four streams
  may be offset, a slot needs 3,791 beats, more than 3 pairs (3,072 beats)
  and less than 4 pairs (4,096). Phases programmed at least 4 pairs apart
  therefore keep one dump in the buffer at a time, and an integration of 16
  pairs or more in multiples of 4 gives four equal quarters. In sweeps this
  is the rule of releases 1.x, phases at least 8 sweeps apart and
  integrations of at least 32 sweeps in multiples of 8, now of 512-beat
  sweeps. The reset values of ``INTEGRATION`` (16) and ``PHASE0`` to
  ``PHASE3`` (0, 4, 8 and 12) keep it.

Silence abort and drain
  The collector still aborts a collection whose slice sends no dump beat for
  1,024 cycles, and ``DRAIN`` and ``BIST_DRAIN`` still wait for 1,024 cycles
  without a dump beat. Neither time follows the channel count. Dump beats
  follow the sample beats one for one, and part 1 follows part 0 without a
  gap, so no pause inside a dump grows with the sweep. A slice sees
  ``accumulate_enable`` fall within a few cycles, so the last dump beats
  that a drain can meet belong to a dump pair that has already begun, and
  that pair's beats are continuous. The front end's rule on gaps in
  ``sample{k}_valid`` during a dump pair stays at 1,024 cycles.

  A drain lasts at least 32 cycles, so a dump pair that a slice took just
  before ``accumulate_enable`` fell has sent its first beat to the collector,
  14 cycles after the sample pins, before the drain trusts its quiet count.
  That dump is collected and sent whole, as in releases 1.x.

Adaptation and the master table
  Each packet of slice ``k`` updates that slice's 512 gains. Each cross
  block takes 1,024 cycles at one word in two cycles, and the engine's reads
  and writes fill every table cycle for that time. The
  table holds 2,048 gains at ``{slice[0], channel}``, slices 0 and 1 in
  table 0. The reload after power-up and after a slice BIST run copies all
  2,048 words, slice 0 channel 0 first, one a cycle when no adaptation
  update holds the table, and a regulator fault stops it as in release 1.1.
  The next power-up reloads all 2,048 words from the start. A register
  access to the table waits for a free table cycle at most 2,100 cycles (the
  reload's 2,048 table cycles, then the grant and the access pipeline), or
  until the end of a top BIST run, or longer in the rare case that an
  adaptation pass overlaps a reload.

Memory BIST
  The controllers address 1,024 words. A slice run takes exactly 25,642
  cycles, ten accesses a word over 2,560 words (three macros of 512 and one
  of 1,024) and the 42 cycles around the macros' ``BIST_EN`` changes and at
  the start and end that releases 1.x also spend. With ``bist_start`` high
  in cycle 0, ``bist_done`` is high again from cycle 25,642. In the top,
  ``STATUS[10]`` stays high for exactly 30,738 cycles: ten accesses a word
  over 3,072 words (two macros of 1,024 and two of 512), three cycles a macro
  around its ``BIST_EN`` changes, and six guard cycles.

Resets
  The resets keep their minimum lengths: 320 ns for ``smp_rst_n`` and
  ``reg_rst_n``, and 64 cycles for ``slice_reset``, because the synchronizers,
  the handshakes and the slice's pipeline of 12 cycles that they clear do not
  grow with the channel count. Each reset alone has the effect given in
  *Resets*. ``slice_reset`` starts the clearing of 1,024 cycles, and
  ``smp_rst_n`` keeps the 2,048 gains of the master table.

Power and test
  The power sequence, the fault response and the time-out are those of
  release 1.1 at 115 MHz. ``RELOAD`` copies 2,048 words, so a power-up takes
  the regulator's time, 64 cycles of reset and about 2,050 cycles of reload.
  From the fall of ``power_good`` at the pin to closed clamps takes at most
  three ``smp_clk`` edges, 26.1 ns plus the clamp net, under 34.8 ns. In test
  mode a low ``power_good`` clears the clamp register through its reset pin
  (``test_mode ? power_good : smp_rst_n``), and the clamps close after the
  multiplexer, the register's reset-to-output delay and the clamp net, which
  is timed within one 8.695 ns cycle. Test mode is left only with
  ``smp_rst_n`` low. The scan structure keeps 21 chains.

Apart from the channel count, the figures that follow from it and the value
of ``ID``, release 2.0 behaves at every port and register as release 1.1
with ``test_mode`` low, cycle for cycle, and as release 1.3 while
``test_mode`` is high or falls.

Release 2.1
-----------

Release 2.1 is release 2.0 with the same function at less power. Its RTL
adds clock gates to register banks that hold for most cycles, and it no
longer enables a macro port in a cycle whose data nothing uses. Every port
behaves as in release 2.0, cycle for cycle and in every mode, so the
integration view, the interface document and release 2.0's testbench apply
unchanged.

The table names each change and the figure of release 2.0's power report
(final layout, peak window, slow corner) that is its reason. A flop costs
about 4 to 6 uW at its clock pin whether or not it loads, so a gated bank
saves that in every cycle in which its gate is closed. Most banks below hold
through the peak window too, but the dump bank and the skipped accesses save
power only between dumps and in blanked pairs, which shows in the average
over a whole integration rather than at the peak.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Gate enable or skip condition
     - Reason in release 2.0's report
   * - Accumulators: a blanked beat of an accumulating pair neither reads
       nor writes its word in the difference, total power and cross RAMs
     - beat blanked, and its pair neither restarts nor dumps
     - ``u_cross.g_1024.u_ram.u_macro`` 9.709 mW,
       ``u_difference.g_512.u_ram.u_macro`` 7.639 mW,
       ``u_total.g_512.u_ram.u_macro`` 7.559 mW, ``A_MEN`` and ``B_MEN``
       duty 1
   * - Gain correction: a blanked beat does not read the coefficient RAM
     - beat blanked
     - ``u_correction.u_ram.u_macro`` 3.540 mW, ``A_MEN`` duty 1
   * - Slice dump bank (``dump_part``, ``dump_channel``, ``dump_data``, 106
       flops)
     - dump beat, or ``slice_reset``
     - 0.616 mW, loaded only in the two dump sweeps of an integration
   * - Coefficient write register of the slice (address and data, 41 flops)
     - registered ``coef_write``
     - 0.177 mW, ``coef_write`` duty 0
   * - Readout buffer write data and bit masks (130 flops)
     - collector write to that buffer
     - 0.611 mW, buffer 0 written only in part 0
   * - Buffer 0 read beside a cross imaginary word
     - only when the word adapts a gain
     - ``u_readout_buffer.u_buffer0`` 1.64 mW, read every other cycle
   * - Master table address and write data (42 flops)
     - table access granted
     - 0.302 mW
   * - Coefficient bus channel and data (41 flops)
     - table access that sends a word to a slice
     - 0.235 mW
   * - Stream trailer and imaginary adaptation flag (66 flops)
     - part 1 complete while the stream waits for it
     - 0.271 mW, loaded once a packet
   * - Stream word queue (four entries of 35 flops)
     - word pushed into that entry
     - 0.506 mW, each entry loaded at most one cycle in four
   * - Collector statistics (64 flops)
     - part 1 beat written to the buffer
     - 0.254 mW
   * - Register file dump counters (96 flops) and regulator fault counters
       (32 flops)
     - an event to count
     - 0.378 mW and 0.126 mW

Blanked beats
  A blanked beat adds a zero product, so skipping its read-modify-write
  leaves the word as it was. A later beat of the same channel then finds the
  newest sum either in the RAM or among the writes still ahead of it, exactly
  as the bypass already finds it when the channel repeats. Pairs that
  restart a sum or dump never skip, so a dump sweep still returns and clears
  every channel, and the clearing after ``slice_reset`` or a BIST run is
  never skipped. A read whose data the bypass replaces (one channel again
  within three beats) is still issued, because a BIST start can cancel the
  newer write that would replace it.

Gates and resets
  Every new gate is a ``clock_gate`` with its test enable on ``scan_en``,
  and its flops stay scan flops. The slice's dump bank has a synchronous
  reset, so its gate is also open while ``slice_reset`` is high. Otherwise
  it would keep the unknown values of a power-up through the reset. The
  top's banks reset asynchronously, and their gates are open while the
  ``smp_clk`` reset is asserted, as release 2.0's gates are. The datapath
  loads every cycle at full rate and has no gate. Registers that sample the
  slice's input pins directly (the coefficient pin register and the
  integration settings) are not gated either, although they hold for long
  times. The testbench drives those pins at the rising edge, and the
  simulator then clocks a gated register after the pins have changed, so it
  would take each value one cycle early.

Checks
  Each SRAM wrapper asserts that a port is enabled only in a cycle for which
  its user marked the access as needed one cycle earlier. For the
  accumulators that mark excludes the skipped beats, and for buffer 0 it
  excludes cross imaginary words that adapt nothing. Each accumulator also
  asserts that a skipped beat adds exactly zero.
