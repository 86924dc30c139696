Radiometer back end design review
=================================

The plan was read against the requirements before design work started, by
readers who had no part in writing it. Each finding below was shown with a
concrete failing case, and the specification now carries the fix. The first
table holds the findings of that reading (R1 to R10) and one found while the
fixes were applied (B1). The second holds six faults from a second reading of
the plan against the specification (S1 to S6).

Every change to the architecture is read the same way and added here.

Top bench runs are named by their ``+test`` argument. Slice cases are the
reference model's cases played on one ``radiometer_slice``, and the
closed-loop check is the model's own simulation of the adaptation loop.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up the accumulator RAMs hold random data, so the first
       dump of every slice is wrong in all 256 channels, and the adaptation
       writes the error into the master table. A slice BIST run leaves its
       march pattern behind in the same way.
     - high
     - After ``slice_reset`` and after every slice BIST run the slice writes
       zero to every word of its three accumulator RAMs through port B and
       takes no beat until that is done. Accumulation then starts with a
       silent dump at the slice's next integration boundary.
     - top bench, run ``power`` on RTL and on the final netlist, first dump
       after restore compared exactly with the model; top bench, run
       ``bist``, slice BIST in ``ON`` followed by a dump
   * - R2
     - Two signed 16-bit fractions span -1 to 1, but balancing chain 2 needs
       a gain above 1 for about half the channels. With chain 1 0.5 dB
       hotter the gain saturates below 1.059 and the cross product is never
       nulled.
     - high
     - Gain parts have 14 fraction bits, range -2 to 2.
     - top bench, run ``converge`` (gain settling near 1.25); top bench,
       run ``adaptation`` (saturation at both ends); slice case
       ``slice_gain``
   * - R3
     - With 28 sweeps and phases 0, 7, 14 and 21, slices 1 and 3 dump on
       odd sweeps. Cross real and imaginary swap places in the stream and
       the adaptation updates each gain part from the wrong product.
     - high
     - ``integration_sweeps`` and ``integration_phase`` count sweep pairs, so
       part 0 is always an even sweep.
     - top bench, runs ``workload`` (phases 0, 4, 8, 12) and ``phases``
       (phases 5 pairs apart), every block of every slice checked against
       the model
   * - R4
     - The adaptation's buffer reads stretch the stream's drain to about
       1,664 cycles. The planned minimum of 22 sweeps leaves 5 or 6 sweeps
       between dumps, so every other dump is dropped.
     - medium
     - The adaptation takes its words from the stream's own reads and the
       two cross blocks go at one word in two cycles. A slot is then under
       8 sweeps, so phases are at least 4 pairs apart and the integration
       is 16 pairs or more in multiples of 4.
     - top bench, run ``workload`` at 16 pairs with ``axis_tready`` high, no
       dump dropped; top bench, run ``overrun`` at 15 pairs, where slice 0
       follows slice 3 by 3 pairs and its dump is dropped and counted
   * - R5
     - The adaptation reads word 296, a register write of that word is
       granted in the idle cycle that follows, and the adaptation's own
       write then overwrites it after ``reg_ack`` was given.
     - medium
     - Each update is an atomic read-modify-write of the master word. The
       interface document states what a register access that meets an
       update sees and leaves.
     - top bench, run ``adaptation``, register writes and reads of the
       words that a pass is updating
   * - R6
     - A phase change at the start of the part 0 sweep blanks channels 0 to
       3. If blanking skips the read-modify-write those channels are
       neither dumped nor cleared, the buffer streams the previous slice's
       rows, and the next dump covers two integrations.
     - high
     - A blanked beat adds zero products but still runs its
       read-modify-write, and blanked beats are counted in the statistics.
     - top bench, run ``phases``, blanked pairs on the dump pairs of slices
       0 and 1; slice case ``slice_phase``
   * - R7
     - With the clamp register and the ``power_request`` register in a scan
       chain, shifting closes the clamps on half the cycles and toggles the
       regulator request at up to 12.5 MHz.
     - high
     - Both registers are kept out of the chains and hold their value while
       ``test_mode`` is high.
     - top bench, run ``scan``; the scan shift simulation through every
       chain, slices included; the ``shift`` and ``capture`` constraints
       hold both registers constant
   * - R8
     - With the channel order 7, 8, 9, 7 and a read-to-write latency of 3,
       port A reads word 7 in the cycle that port B writes it. The macro
       has no conflict handling, and a one-entry write buffer overflows
       under back-to-back coefficient writes.
     - medium
     - On an address match the port A read is not issued and the write
       data is forwarded. Writes never wait.
     - assertion in every two-port RAM wrapper; slice case
       ``slice_hazard``, with repeated and closely spaced channels and
       coefficient writes to the channel being read
   * - R9
     - A power-up request about 1 us after power-down finds ``power_good``
       still high, opens the clamps and reloads, and the regulator then
       completes its off cycle under the open clamps.
     - medium
     - ``power_request`` and ``power_good`` form a four-phase handshake, and
       power-up starts only once ``power_good`` has been seen low.
     - top bench, run ``power``, back-to-back requests with a slow
       regulator model
   * - R10
     - Vertical ``VDD`` straps on TopMetal2 in the slice gaps cut every
       horizontal ``VDD_SW`` and ``VSS`` strap. Slices 1 to 3 then hang off
       one south tap each and lose about 0.66% on TopMetal1 alone.
     - low
     - ``VDD``'s south taps drop to TopMetal1 at once and run north in the
       gaps, so the TopMetal2 straps cross the slices unbroken.
     - sign-off ``ir`` of each rail at the top with the six taps as sources;
       the project's TopMetal2 spacing script; sign-off ``drc``
   * - B1
     - A top BIST run overwrites the master table, which every slice reload
       copies.
     - medium
     - A top BIST command is accepted only if the table has not been
       written since ``smp_rst_n``, the buffer is free and the slices are
       off. Otherwise it is refused and flagged in ``STATUS``.
     - top bench, run ``bist``, top BIST allowed before a table write and
       refused after it

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The cross real sum is ``|h1|^2 - |g h2|^2`` a sample, positive when
       chain 1 is the stronger. Subtracting it from ``g_re`` lowers a gain
       that must rise, and drives it through 0 to -1.1.
     - high
     - ``g_re <- sat16(g_re + (XR >>> mu))``.
     - closed-loop check with chain 1 hotter and with it colder; top
       bench, run ``converge``
   * - S2
     - The phase switch swaps antenna and reference, which conjugates
       ``a conj(r)``, so the imaginary part cancels over the two switch
       states. Once the switch sign is applied, the sum's sign follows the
       antenna minus reference power, and a fixed update sign diverges when
       the antenna is colder than the reference.
     - high
     - The slice accumulates ``s XI``, and the imaginary update is taken
       with the sign of the channel's difference sum, read from buffer 0
       alongside.
     - closed-loop check of the model with the antenna hotter and colder
       than the reference; top bench, run ``converge`` (phase error, antenna
       warmer). No bench run drives a colder antenna, which is listed in the
       test plan's misses.
   * - S3
     - The samples stop during a dump. The collection never ends, the drain
       waits for it for ever and power-down hangs.
     - high
     - A collection with no dump beat for 1024 cycles is aborted and
       counted. Aborted in part 1, its packet goes out with the aborted
       flag. The drain ends once no collection runs and no dump beat has
       come for 1024 cycles.
     - top bench, run ``overrun``, the samples of three slices stopped in
       part 0 and of one in part 1, then a power-down that waits out the
       1024-cycle timeout
   * - S4
     - Blanking by beat after a phase change blanks the channels that
       happen to follow it, so channels integrate for different times and
       the trailer cannot report it.
     - medium
     - The slice reports ``pair_start``. The sequencer changes the switch
       at a pair start and the slice blanks that pair whole, with state and
       blank latched at pair starts. Every channel and parity then has the
       same blanked count, which the statistics carry.
     - top bench, runs ``workload`` (switching every 3 pairs) and
       ``phases``, blanked counts and sums checked against the model; slice
       case ``slice_phase``
   * - S5
     - After ``smp_rst_n`` alone a power-up can see the old ``power_good``,
       high while the rail is still falling, and reload into a dying
       slice.
     - medium
     - The reset state ``WAIT_OFF`` keeps the clamps closed and
       ``power_request`` low until the synchronized ``power_good`` has been
       seen low.
     - top bench, run ``power``, ``smp_rst_n`` with ``power_good`` still
       high and a power-up that must wait for it to fall
   * - S6
     - A register write of a gain reaches the master table but not a
       running slice, which keeps the old gain until the next power cycle.
     - medium
     - While the slices run, every table write goes out on the coefficient
       bus a fixed delay after its table access, in table order, reload
       included.
     - top bench, run ``power``, table writes during the power-up and its
       reload with the first packets after restore computed from the table
       as written; top bench, run ``adaptation``, a register write to a
       running slice's table during its pass

Found in sign-off
-----------------

Five faults of the design showed only in the sign-off runs of the routed
levels or in the checks of their hand-off views, so the review of the plan
could not have found them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Synthesis built each reset synchronizer's test-mode bypass of gates
       with a consensus term, so the raw ``smp_rst_n`` reached every reset
       pin and clock-gate enable in functional mode as well.
     - medium
     - The bypass is a kit mux cell inside the synchronizer's wrapper.
     - sign-off crossing check, passing on the top rebuilt with the fix
   * - F2
     - During scan shift the flops that drive the top macros' pins take
       random values, so the master table received random writes and a few
       gains were wrong after a scan test.
     - medium
     - Every top macro is held idle while ``scan_en`` is high.
     - top bench, run ``scan``, on the final netlist in the sign-off's gate
       simulation
   * - F3
     - The top's static drop on ``VDD_SW`` and ``VSS`` was 1.22% and 1.26%
       against its 1.0%. Half of it lay in the slices' 2.2 um TopMetal1 pins,
       which hold one column of TopVia2 cuts where a TopMetal2 strap crosses
       them, and along those pins to their centres. The south taps fed two
       pins each at the slices' west ends.
     - medium
     - The slice's pins are 6 um wide (three columns of cuts), and each south
       tap stands under a slice's centre and opens into a bus landed on every
       pin of its net beneath it.
     - sign-off IR check: 0.60% and 0.63% (``runs/top_grid_ir.rst``)
   * - F4
     - A macro clock buffer, hung on the slice's tree after it was built,
       took a leaf buffer that already drove eight sinks, which broke the
       library's fanout limit of 8.
     - low
     - The macro clock buffers skip a full tap.
     - sign-off electrical check on the slice
   * - F5
     - Timing-driven placement left the slice's ``sample_valid`` buffer
       1.2 mm from its pin, so the slice's timing view showed that wire as
       0.229 pF of pin capacitance, and the top's view was 51 ps optimistic
       for hold at ``sample{k}_valid``.
     - low
     - Every port's buffer is moved to its pin and the port net is frozen.
     - ``make view_timing`` at both levels, within 13 ps of flat timing

Release 1.1 reading
-------------------

Release 1.1 adds the block's response to a regulator fault and a time-out of
``REQUEST`` (specification, *Power sequence*). Its plan was read the same
way, against the requirements, the release 1.0 specification, interface and
integration notes, and the RTL that the change touches. Four faults were
shown, and the specification now carries their fixes. One case is left as a
stated limit.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Slice 3 is 100 beats into part 1 of a collection when the regulator
       trips. The fault path skips ``DRAIN``, and the collector holds its
       silence count and its open collection while ``slice_reset`` is high.
       A later power-down then waits in ``DRAIN`` for ever. Without one, the
       slice's next part 1 completes the old packet with rows of a new
       integration, unflagged, and the imaginary adaptation writes wrong
       gains.
     - high
     - While the clamps are closed, a collection in flight is aborted at the
       next edge as by the silence abort. In part 0 the buffer is freed, in
       part 1 the packet goes out with the aborted flag, and
       ``DUMPS_ABORTED`` counts it.
     - top bench runs with the fault in part 0 and in part 1 of a
       collection, then a power-down and a restart, checked against the
       model; the power-cycle simulation's fault case on the final netlists
       of release 1.1
   * - E2
     - ``power_good`` rises 5 ns before the edge at which the time-out
       expires. The request falls, ``RELEASE`` sees the synchronizer's stale
       low and goes to ``OFF``, and a power-up written at once finds
       ``power_good`` still high and opens the clamps while the regulator
       cuts the rail. After a fault, ``power_request`` was also low for only
       two cycles, which a regulator that latches its trip can miss.
     - high
     - After a fault or a time-out, ``RELEASE`` goes to ``OFF`` only once the
       synchronized ``power_good`` has been low for 256 consecutive cycles.
       The integration notes give the regulator this minimum request-low
       time.
     - top bench run with the time-out racing a rising ``power_good`` at
       each of the three edges around its expiry; top bench run with a
       regulator model that latches its trip until it sees the request low
       for 2 us
   * - E3
     - With the time-out reset to 1.0 ms, a regulator that ramps in 1.5 ms
       reaches ``ON`` in release 1.0 but times out at every retry in release
       1.1, though nothing failed.
     - medium
     - ``POWER_TIMEOUT`` resets to 0, which disables the time-out.
     - every release 1.0 top bench run, unchanged, on the patched RTL; top
       bench run with a slow regulator and the time-out at its reset value
   * - E4
     - ``BIST_STATUS[8]`` reads 1 from an earlier run. Software commands a
       slice BIST, the fault takes the sequencer to ``CLAMP`` in the same
       cycle, no run starts, and the old pass still reads as done.
     - low
     - "Slice run done" is cleared when the power sequencer receives the
       slice BIST command.
     - top bench run with the slice BIST command reaching the sequencer in
       the fault's cycle and in the next
   * - L1
     - A regulator trip while ``test_mode`` is high, during a scan test on
       the tester. The clamp register holds its value in test mode, so the
       clamps stay open while ``VDD_SW`` falls.
     - limit
     - None. The instrument never runs in test mode, and the specification
       states the limit.
     - none

Release 1.2 reading
-------------------

Release 1.2 adds a 125 MHz grade of the block (specification, *The 125 MHz
grade*). Its plan was read the same way, against the requirements and the
released design's documents, constraints, RTL and benches. Four faults were
shown. The fix of G3 is in the specification, and those of G1, G2 and G4 are
in the grade's bench, layout and constraints. Results come from the grade's
whole sign-off runs (runs records *Slice of the 125 MHz grade* and *Top of
the 125 MHz grade*) and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top bench's ``fault_commands`` run is started with
       ``+period_ns=8.000``. 40 ns is exactly five ``smp_clk`` periods, so
       every ``reg_clk`` edge falls 5.8 ns after an ``smp_clk`` edge. The
       timed register access waits for a phase of 0.8 to 1.2 ns and never
       finds one, so the run ends on the watchdog, and the bench check,
       the gate simulation and the mutants' clean run fail. Five own
       benches also fix the ``smp_clk`` half period at about 4.35 ns, so
       their results would come from runs at 115 MHz.
     - high
     - The grade's bench is release 1.1's with a patch of its own. The
       timed access takes any ``reg_clk`` phase at least 1 ns from both
       ``smp_clk`` edges, the runs that time accesses against ``smp_clk``
       use a ``reg_clk`` period that is not a multiple of 8 ns (one run
       keeps 40.0 ns), and every own bench takes the period as an argument.
     - every bench run at 8.000 ns in the sign-off ``bench``, ``gatesim``
       and ``mutants`` checks of both levels; the own benches (power cycle,
       four-state reset, scan shift, BIST faults, fault counters) at
       8.000 ns on the grade's final netlists. All pass: 12 runs of the top
       bench and 5 fault runs (one at ``reg_clk`` 40.0 ns, the failing
       case above), gate simulation 24 of 24, mutants 27 of 30.
   * - G2
     - Synthesis reads the mode constraints, and at 8.000 ns it starts
       0.63 ns short on the correction multipliers and restructures them.
       The slice's rows are sized from the synthesized area, so a netlist
       0.6% larger adds a row. The slice is then 884.64 x 1,602.72 um, or
       1,417,830 um2, over the 1,415,000 um2 goal and off the 1.0 outline
       that the top's floorplan holds.
     - medium
     - The grade's slice is laid out from the 1.0 slice netlist,
       synthesized with the 1.0 settings, and its core is fixed at the 1.0
       floorplan's 421 rows. Placement, clock tree and repair close
       8.000 ns.
     - the grade's slice floorplan check (421 rows, the 1.0 outline,
       utilization at most 52%) and the die area goal in the slice's
       sign-off run. Both pass: 421 rows, the 1.0 die and every pin at its
       place, 51.5%, 1,414,490 um2.
   * - G3
     - The integration notes of release 1.1 require the regulator to
       recognize a request low of 2.226 us. At 8.000 ns the 256-cycle wait
       in ``RELEASE`` keeps the request low for 2.048 us (257 cycles with a
       power-up already pending). A regulator built to the 1.1 rule keeps
       its trip latched, ``power_good`` stays low, and with
       ``POWER_TIMEOUT`` at its reset value ``REQUEST`` waits for ever.
       Restating the rule for the grade would change a part that is already
       in the chip.
     - medium
     - The grade waits for 279 consecutive cycles with ``power_good`` low,
       2.232 us, with a 9-bit counter. This is the grade's only RTL
       change.
     - top bench run ``timeout`` at 8.000 ns with a latching regulator that
       needs 2.226 us, which passes on the grade's RTL and final netlists
       and fails on release 1.1's RTL (request low for 257 cycles, where
       280 are expected); the reference model's case
       ``top_power_faults_125``, which the grade's top bench reads, and its
       self-test of the 279-cycle wait, which passes
   * - G4
     - The constraints give every half-period port budget as 4.35 ns. At
       8.000 ns that budget would stay, so those paths lose 0.695 ns, not
       0.348 ns, and the capture reset path to slice 3's isolation
       registers reads -0.48 ns, not -0.14 ns.
     - low
     - The grade's constraints compute each half-period budget from its
       clock's period.
     - the sign-off ``sdc`` and ``slack`` checks in the grade's sign-off
       runs of both levels, and the capture reset path's slack in their run
       record. Both runs pass, and the capture reset path to slice 3's
       isolation registers keeps 0.561 ns by the flow's extraction (worst
       capture recovery at sign-off 0.334 ns).

Release 1.3 reading
-------------------

Release 1.3 adds spare cells to both levels of the 125 MHz grade and makes
a change on the spared top in metal only (specification, *Release 1.3*;
physical plan, *Release 1.3: spare cells and a metal-only ECO*). Its plan
was read the same way, against the requirements and the grade's documents,
RTL and run records. Four faults were shown. The fix of M1 is in the RTL
change, that of M2 in the ECO's flow and configuration, that of M3 in the
specification and integration notes, and that of M4 in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first plan closed the clamps in test mode through a second
       synchronizer of ``power_good`` and the clamp register, three
       ``smp_clk`` edges. In shift at 40 ns that is up to 120 ns, against
       the regulator's 50 ns, so for about 70 ns the collapsing slice
       outputs pass the open clamps into the top's chains; with the
       tester's clock stopped the clamps never close.
     - high
     - In test mode a low ``power_good`` clears the clamp register
       asynchronously through its reset pin, which takes ``test_mode ?
       power_good : rst_n`` from a spare MUX2. D is the register's own
       output in test mode, so the release of the clear changes nothing.
       ``power_request`` keeps its hold. The crossing is listed for
       ``shift`` and ``capture``, and the path from the pin is bounded to
       one functional period.
     - the clamp trip bench on the ECO's final netlists: a trip in shift
       with ``smp_clk`` stopped and a trip in capture close every clamp
       enable within 50 ns of the pin, and a whole shift with
       ``power_good`` high changes none. Each run fails on release 1.2's
       netlists (own cases). The path from the pin to the clamp register's
       reset has 6.38 ns of slack against its 8 ns bound in capture at the
       slow corner (flow's extraction).
   * - M2
     - An incremental route moves neighbouring nets and clock trunks, and
       antenna repair by jumpers splits nets. In release 1.1 one such
       jumper left ``u_slice2/scan_en`` at 249 against 200 at sign-off,
       while the router passed it; in a metal-only ECO no diode can be
       added.
     - high
     - Only the ECO's nets are routed: every other net, clock nets
       included, is held as special wiring during the ECO's route, and the
       routed wires of the changed nets are spliced back. Each cluster
       holds a diode. ``[frozen]`` keeps base layers and the clock tree,
       and the goal on nets rerouted is 50.
     - the ECO's whole sign-off run (antenna, frozen with base layers and
       clock tree, goals). A first trial with the router alone, every
       other net ``dont_touch``, moved 29 unchanged nets, a clock leaf net
       among them; with the held nets the sign-off counts 31 rerouted nets,
       which are the ECO's own.
   * - M3
     - After a trip in test mode the clamps are closed and ``VDD_SW`` is
       cut. The last scan load can leave the sequencer in ``ON`` with both
       synchronizer stages at 1. If the tester drops ``test_mode`` with
       ``smp_rst_n`` high, the clamps open at the next edge and the fault
       closes them two edges later, so for two cycles the strip registers
       take unknowns from an unpowered slice.
     - low
     - Test mode is left only with ``smp_rst_n`` low. The specification
       and the integration notes say so. The clamps then stay closed and
       the sequencer starts from ``WAIT_OFF``.
     - the clamp trip bench's run with a trip in shift and then an exit
       from test mode under reset: no unknown at any top flop after the
       reset and the clamps closed throughout, on the ECO's final
       netlists; it fails on release 1.2's netlists (own case).
   * - M4
     - The first plan left release 1.2's layouts out of ``make signoff``.
       Release 1.3 reaches the grade's shared scripts through new
       settings, and release 1.2 runs them with settings that are not their
       defaults, so a spare setting that leaked into them would change
       ``radiometer_backend_125`` unnoticed.
     - low
     - ``make signoff`` keeps both grade levels of release 1.2 with their
       record checks, and lays out the 115 MHz line, release 1.2 and
       release 1.3 side by side.
     - the five earlier layouts rebuilt after the change with final DEFs
       identical byte for byte to the released ones, and the clean ``make
       signoff`` at commit ``55cc9d8``: SIGNOFF PASS with the record check
       for all six configurations, every own check passed, 177 minutes
       (runs record *make signoff from a clean checkout*).

Release 2.0 reading
-------------------

Release 2.0 is a 512-channel derivative of the 115 MHz line with release
1.3's function, deeper memories and a new outline (specification, *Release
2.0*; physical plan, *Release 2.0: the 512-channel derivative*). Its plan
was read the same way, against the requirements, the kit's SRAM views and
the released project's records, with the macro areas, outline, notch
channel, dump slot, clearing, reload, clamp timing and a scaled drop on the
top's grid worked through. Three faults were shown, and the plan carries
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The released slice has 113 outputs, ``pair_start`` among them (452
       clamps). A first count of 112, plus the wider ``dump_channel``,
       gives 113 for the derivative. An interface table, isolation list or
       clamp check written from that number leaves one output unclamped,
       and an unknown reaches the phase-switch sequencer's pair counter
       while the slices are off.
     - medium
     - 114 outputs a slice and 456 clamps. The clamp check takes its list
       from the slice's abstract, one clamp for each output of each slice
       instance, and no longer from a written number.
     - the derivative's clamp check on the top's synthesized and final
       netlists with the slice's abstract (114 x 4 = 456 clamps on one
       register), which fails on an abstract with one more output (own
       case ``clamps_abstract_output``); the power cycle on the final
       netlists with and without a fault
   * - D2
     - A ``make signoff`` that signs off only the newest line and compares
       the older layouts by digest passes after a change to a shared bench,
       own check, UPF or constraint file, since the 1.x DEFs stay the
       same, while the 1.x gate-level runs, mutants and own checks never
       run again.
     - medium
     - ``make signoff`` rebuilds every level of every line and runs the
       sign-off command on all eight configurations and every own check,
       with the digest comparison as an extra check. A shorter target for
       the newest line does not sign off.
     - the clean ``make signoff`` at ``b52aa65``: SIGNOFF PASS on all eight
       configurations with every recorded figure reproduced, every own
       check of every line and all 37 own cases, and the ten released
       layouts equal to their digests, in 247 minutes (run record *make
       signoff from a clean checkout*, *Release 2.0*)
   * - D3
     - The first plan read the 2P 1024x32's access at 8 ps of clock slew and
       0.8 fF, 7.41 ns. At 1.x's operating point (0.107 ns, 10 fF) it is
       7.48 ns, 7.85 ns derated, which leaves 0.38 ns before the early
       clock, not half of 1.x's 1.3 ns. Without the early macro clock the
       cross RAM path is near +0.26 ns after 1.x's wire and skew.
     - low
     - Budgets restated at 1.x's operating point. Both trees clock their
       macros about 0.5 ns early, and the cross RAM and master table reads
       are watched at every stage.
     - the watched reads at placement, clock tree, global route and the
       final layout of both levels (run record *Outline of the 512-channel
       derivative*: cross RAM +0.810, +0.634, +0.616 and +0.632 ns; master
       table +0.881, +0.950, +0.985 and +0.941 ns at worst, and +0.984 ns
       on the final top with balanced slice clocks) and the setup of both
       whole sign-off runs at the slow corner, +0.636 ns (slice) and
       +0.370 ns (top)

Release 2.1 reading
-------------------

Release 2.1 lays the 512-channel derivative out again with less power, on
release 2.0's outline, pins, taps and function (specification, *Release
2.1*; physical plan, *Release 2.1: power recovery*). Its plan was read the
same way, with its power, margin and run-time figures recomputed. Five
faults were shown, one of them in part, and the plan carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``slice_reset`` is synchronous. A dump output bank gated by its load
       enable alone sees an unknown enable on the first edge after power-up
       and 0 from the second, so it keeps its power-up values through the
       reset, and a random ``dump_valid`` starts a false collection when
       the clamps open.
     - high
     - A gate on a bank with a synchronous reset is enabled by the load
       enable or the reset. The slice's dump bank is gated by its dump beat
       or ``slice_reset``; ``dump_valid`` stays ungated. The top's banks
       reset asynchronously, with their gates open in reset.
     - the four-state simulation and the power cycle with and without a
       fault on both final netlists of release 2.1, which start from
       unknown slice registers (run record *Top of release 2.1*)
   * - P2
     - Release 2.0's window covers a dump, an adaptation pass and the
       stream, where the gated banks load and no blanked beat is skipped. A
       goal set in advance at 10% would fall on the tree and sizing alone.
     - high
     - The locked peak window stays, the breakdown is taken there and over
       one whole integration, and the goals follow from it; the average is
       measured and reported for both releases.
     - the breakdown in both windows (run record *Power breakdown of
       release 2.0*), each measure's trial in both windows (*Power measures
       of release 2.1*), and the whole runs with ``--record``
   * - P3
     - A weaker leaf at a macro's clock pin raises its slew, and the cross
       RAM's access grows by the Liberty's slew slope out of the 0.385 ns
       left before the early clock.
     - high
     - The macros' clock pins keep their own 8x buffers, outside the tree's
       lowest-drive rule, and a slew of at most 0.107 ns at the slow
       corner.
     - ``make macro_clock_slew`` on both final layouts (slice 0.059 ns, top
       0.047 ns; own case ``macro_clock_slew_weak`` fails at 0.200 ns with
       weak buffers), and the setup of both whole runs
   * - P4
     - A mutant that never skips writes old + 0 and survives any port-level
       bench. A blanked beat followed by its channel within the
       read-to-write latency, outside a dump sweep, is a bypass case that
       ordered channels never reach.
     - medium
     - ``low_power/tb.patch`` adds the slice run ``blank_repeat`` and only
       adds; the SRAM wrappers assert that no port is enabled in a cycle
       whose data is unused.
     - ``blank_repeat`` on the RTL and on both netlists in the slice's whole
       run, the wrapper assertions in every RTL run, and the mutant figures
       of both whole runs (test plan, *Benches of release 2.1*)
   * - P5
     - ``make signoff`` took 247 minutes for eight whole runs one after the
       other; ten would take about 325.
     - medium
     - Whole runs side by side, by line and by what each run reads, at most
       one top and two slices at once, within the machine's 15 cores and
       48 GB.
     - the clean ``make signoff`` on the eight released configurations with
       the new schedule (run record *make signoff from a clean checkout*,
       *Release 2.1*)
