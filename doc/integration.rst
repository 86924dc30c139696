Radiometer back end integration notes
=====================================

The chip sees ``radiometer_backend`` as one hard block with two supplies.
``VDD`` feeds the top and must stay on. ``VDD_SW`` feeds the four slices
inside it and is switched by the chip's regulator, which the block asks for
over ``power_request`` and ``power_good``. ``VSS`` is shared. Every slice
output is clamped inside the block, so the chip needs no isolation of its
own and no power switch cell. Both domains run at the same voltage, so there
are no level shifters.

Hand-off views
--------------

``make views`` builds the views of one level (``LEVEL=radiometer_backend``
or ``LEVEL=radiometer_slice``) from its final layout into
``build/LEVEL/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Slice
   * - GDS
     - with the four slices merged in
     - alone
   * - LEF abstract
     - pins, taps and obstructions up to TopMetal2
     - pins and obstructions up to TopMetal1
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
       -40 C)
     - the same corners, which the top reads
   * - Verilog netlist
     - final, with the slices as instances
     - final
   * - SPEF
     - slow corner with maximum RC, fast corner with minimum RC
     - the same
   * - SDC
     - ``func``, ``off``, ``shift``, ``capture``
     - ``func``, ``shift``, ``capture``
   * - UPF
     - two domains, isolation by the clamps
     -
   * - Pin order
     - south, west and north edges
     - south and north edges
   * - Static drop maps
     - ``VDD``, ``VDD_SW`` and ``VSS``
     - ``VDD_SW`` and ``VSS``

Each Liberty view is written in a session with one corner loaded, from
constraints without driving cells, so its clock-to-output figures belong to
that corner alone and count no port driver.

Pins and taps
-------------

The sample pins of slice ``k`` lie on the south edge directly under it, in
the front end's order as the pin order file gives it. ``smp_clk`` enters on
the south edge in the gap between slices 1 and 2. The stream, the register
port, the other clock and the resets, and the test ports are on the west
edge, above slice 0. ``phase_switch``, ``power_request`` and ``power_good``
are on the north edge of the west leg. The notch and the east edge carry no
pins. The physical plan (*Radiometer back end physical plan*) gives the
positions and the budgets behind them.

Each rail enters on TopMetal2 at six taps, three on the south edge and
three on the west edge. The chip's TopMetal2 rails must reach every tap.
The block's static drop is measured with the taps as ideal sources, so the
chip's own drop up to the taps comes on top of it.

Power sequence
--------------

The regulator sees a four-phase handshake:

#. The block raises ``power_request``. The regulator ramps ``VDD_SW`` and
   raises ``power_good`` once the rail is in its operating range.
#. The block holds ``slice_reset`` for 64 cycles, releases it, opens the
   clamps, reloads the 1,024 gains into the slices and starts accumulating.
   ``VDD_SW`` must stay in range from ``power_good`` high until
   ``power_request`` falls.
#. To power down, the block finishes any dump in flight, closes the clamps,
   asserts ``slice_reset`` and then drops ``power_request``. The regulator
   may cut ``VDD_SW`` from then on.
#. The regulator drops ``power_good`` once the rail is off. The block
   starts no power-up before it has seen ``power_good`` low.

``power_good`` passes a two-stage synchronizer, so it must be free of
glitches and keep each level until ``power_request`` changes. The regulator
must bring ``power_good`` low whenever ``power_request`` is low, including
after ``smp_rst_n``. The block leaves its reset state only then, and a
regulator that holds ``power_good`` high keeps it there.

``smp_rst_n`` closes the clamps, raises ``slice_reset`` and drops
``power_request`` at once and together, since all three registers reset
asynchronously. The clamps are then closed before any regulator can react.

Software drives the sequence through the register port. A normal session:

#. Release ``reg_rst_n`` and ``smp_rst_n``, each held at least 320 ns with
   both clocks running.
#. If wanted, run the top's memory BIST (``COMMAND`` bit 3) now. It is
   refused once the master table has been written, and it destroys the
   table.
#. Write ``INTEGRATION``, ``PHASE0`` to ``PHASE3``, ``SWITCHING`` and
   ``ADAPTATION``. These are written only while the slices are off.
#. Load the master table, writing ``TABLE_ADDRESS`` and then ``TABLE_DATA``
   for each of the 1,024 words.
#. Write ``COMMAND`` bit 0 and wait for ``STATUS[3:0]`` to read 5 (``ON``).
#. To stop, write ``COMMAND`` bit 1 and wait for ``STATUS[3:0]`` to read 1
   (``OFF``).

Power-up takes the regulator's own time plus 64 cycles of reset and about
1,024 cycles of reload. Each slice then starts at its next integration
boundary, and its first packet follows one integration later. Power-down
waits for the dump in flight, which at one beat a cycle and with
``axis_tready`` high ends within about 2,000 cycles. A receiver that holds
``axis_tready`` low holds the power-down as well.

Clamps
------

The 452 clamps are two-input AND gates (``sg13g2_and2_1``) on ``VDD``, 113
in a strip along the north edge of each slice, one for every slice output.
A single clamp register drives all of them within one cycle. With the
clamps closed every slice output reaches the top as 0.

The clamps are open in the power states ``RELOAD``, ``ON``, ``DRAIN``,
``BIST_DRAIN`` and ``BIST``, and closed in all others, so they are closed
whenever ``VDD_SW`` may be off. ``STATUS[4]`` is high while they are open.
The UPF states the same strategy: isolation of the slice instances' outputs
at the parent, supplied by ``VDD``, clamping to 0, enabled by the clamp
register.

Front end
---------

The front end must meet these rules at the sample pins:

* Each sweep carries all 256 channels once, with ``sample{k}_sweep`` on
  its first beat. There is no backpressure.
* The four streams keep their sweeps within 200 cycles of each other, so
  that dumps 4 pairs apart never meet in the readout buffer.
* ``sample{k}_valid`` does not stay low for 1,024 cycles or more during a
  dump pair, or the collection is aborted.
* The front end's latency plus the settling time of a phase switch is under
  one pair (512 beats).

Test interface
--------------

Full scan uses 21 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` in
slice ``k``, bits 16 to 19 in the top on ``smp_clk`` and bit 20 in the top
on ``reg_clk``. No chain leaves its level. In ``shift`` mode both clocks
run at 40 ns with ``test_mode`` and ``scan_en`` high, and in ``capture``
mode ``scan_en`` is low and the clocks run at their functional periods.
``test_mode`` bypasses the reset synchronizers from the reset pins.

The clamp register and the ``power_request`` register are not in any chain
and hold their value while ``test_mode`` is high. The tester therefore sets
the power state through the register port before it raises ``test_mode``.
The slices' chains pass the clamps on their way out, so they are tested with
the slices powered up (``STATUS[3:0]`` reading 5). With the slices off, the
slice chains read 0.

Memory BIST runs from the register port: ``COMMAND`` bit 2 for the slices,
while they are on, and bit 3 for the top, only before the master table is
loaded. ``BIST_STATUS`` gives the results. A slice run is followed by the
clearing of the slices' accumulators and a reload, and returns to ``ON``.
