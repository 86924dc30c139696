Radiometer back end hand-off
============================

The chip receives the back end as one hard block, ``radiometer_backend``,
an L-shaped die of 3,739.68 x 2,493.12 um whose northeast notch is left free
for the housekeeping ADC. Four hardened slices (``radiometer_slice``,
884.64 x 1,598.94 um, on ``VDD_SW``) sit inside it along the south edge.
Both levels are handed over with the same set of views, so that the chip can
time and check the top alone, with its slices as hard macros, or flat.

Release 1.1 adds the regulator's fault response to the top as an ECO on the
routed top of release 1.0 (runs record *Release 1.1 as an ECO on the routed
top*). The slice is unchanged, and the top keeps its outline, pins, grid
and the place of every 1.0 cell. ``make views LEVEL=radiometer_slice`` builds
the slice's views into ``build/radiometer_slice/views``. ``make eco`` and
then ``make eco_views`` build the top's views from the ECO's final layout
into ``build/radiometer_backend_eco/views``; ``make views
LEVEL=radiometer_backend`` still builds release 1.0's into
``build/radiometer_backend/views``, and ``make eco_abstract`` shows the two
abstracts equal. The views take the final files as they stand and
never start a layout stage, because their stamp hashes those files and no
rule of theirs rebuilds them. The top's views read the slice's views, which
the top's layout was built with.

Release 1.2 adds a 125 MHz grade with the same outlines, pins and supply
taps (its own section below), and release 1.3 adds spare cells to it.
Release 2.0, a derivative for 512 channels, has an outline, pins and views
of its own, which *Release 2.0* gives. Figures in the other sections come from the
slice's final layout and the ECO's final top layout, on which the sign-off command gave the verdicts in the README (runs
records *Slice outline at 52% and wide supply pins* and *Release 1.1 as an
ECO on the routed top*), and from the views built from them. ``make
signoff`` from a clean checkout of commit ``33a42b8`` rebuilt both and gave
the same figures (runs record *make signoff from a clean checkout*).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File in ``build/LEVEL/views``
     - How it is made
   * - GDS
     - ``LEVEL.gds``
     - Copied from the finishing stage, which merges the routed DEF with the
       cells, the SRAMs and (at the top) the slice's own GDS.
   * - Abstract
     - ``LEVEL.lef``
     - Slice: the finishing stage's abstract. Top: drawn from the final DEF
       by ``scripts/top_abstract.py`` and tried in a chip-level placement
       (below).
   * - Timing
     - ``LEVEL_CORNER.lib``
     - One session a corner, from the final database with its own
       extraction and the functional constraints without driving cells.
       The top's session reads the slice's views.
   * - Parasitics
     - ``LEVEL_CORNER.spef``
     - Written by the same session as the Liberty view.
   * - Constraints
     - ``LEVEL_MODE.sdc``
     - The mode's constraints read on the final layout and written out by
       the timer, with each port budget's reference pin resolved.
   * - Netlists
     - ``LEVEL.v``, ``LEVEL_power.v``
     - The final netlist, and a copy with the supply ports and every cell's
       supply pins for power-aware simulation.
   * - Power intent
     - ``radiometer_backend.upf``
     - ``upf/radiometer_backend.upf``, copied once its names are found in
       the final layout.
   * - Pin order
     - ``LEVEL_pins.csv``
     - ``scripts/pin_orders.py`` on the final DEF: edge, position, port,
       direction and layer of every signal pin.
   * - DEF
     - ``LEVEL.def``
     - Copied from the finishing stage.

Corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAMs' fast view is characterised at -55 C and is used for the fast
corner. Modes are ``func``, ``shift`` and ``capture`` for the slice, and
those and ``off`` for the top.

Abstract of the top
-------------------

The top's abstract describes the L, not its bounding box. The ``SIZE`` is
the bounding box, the ``OVERLAP`` layer carries the L as two rectangles, and
the obstructions cover the L alone on every routing and cut layer from
Metal1 to TopMetal2. Each obstruction leaves one layer spacing free round
the pins of its layer, so that a router can reach them from outside the
block. The notch (1,496.16 x 623.28 um, from x = 2,243.52 um and
y = 1,869.84 um) has no shape of the block on any layer.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Signal pins
     - 397, every one on an outer edge (233 south, 158 west, 6 north), none
       on the notch's edges
   * - Supply pins
     - ``VDD``, ``VDD_SW`` and ``VSS``, each with six TopMetal2 taps as
       ports of one pin
   * - Obstructions
     - 451 rectangles on 13 layers, and the L on ``OVERLAP``
   * - Antenna figures
     - gate area of the cells that each input reaches and diffusion area of
       each output's driver, from the cells' LEF (every port has its own
       buffer beside the pin)

Before the abstract is handed over, ``scripts/notch_placement.tcl`` reads it
with a stand-in housekeeping block (``scripts/housekeeping_standin.lef``,
1,488 x 620 um, the notch that the plan derives), builds a two-instance chip
block, places the top at the origin and the stand-in flush into the top's
northeast corner, and fails unless the stand-in lies inside the top's
bounding box clear of every obstruction, outline shape and pin. On the
current layout it passed with the stand-in at (2,251.68, 1,873.12) um. The
same trial on an abstract whose TopMetal1 obstruction covers the bounding box
fails (``make own_cases``).

Note that the GDS keeps a few shapes in the notch: the NWell and pSD of the
filler cells at the notch's west and south edges reach 0.24 um past the row
end, and the layout boundary layer (189/4) is the bounding rectangle. The
housekeeping block must keep the kit's well spacing from the notch's edges,
and chip DRC must not take the boundary layer as a keep-out over the notch.

Timing views against flat timing
--------------------------------

``make view_timing LEVEL=...`` times every port of a level twice at each
corner, once flat from its netlists and SPEFs (at the top with the four
slices' netlists and SPEFs inside it) and once through its Liberty view in a
wrapper, with the same constraints and with every port budget taken from the
ideal clock edge at the port. It then compares the worst setup and hold
slack of each port and fails where they differ by more than 25 ps.

.. list-table:: Largest difference between view and flat timing, synchronous ports
   :header-rows: 1

   * - Corner
     - Slice, setup / hold
     - Top, setup / hold
     - Top, at
   * - slow
     - -1.6 / +0.1 ps
     - -13.0 / -7.5 ps
     - ``scan_out[11]`` / ``sample2_channel[0]``
   * - typical
     - -1.5 / -0.4 ps
     - -9.8 / -7.1 ps
     - ``scan_out[15]`` / ``sample2_data[14]``
   * - fast
     - -1.3 / +0.1 ps
     - -6.3 / -6.1 ps
     - ``scan_out[15]`` / ``sample2_data[10]``

A positive difference means that the view is optimistic. Both levels' views
are pessimistic or within 0.1 ps of flat timing at every synchronous port.
An earlier slice left the buffer of ``sample_valid`` 1.2 mm from its pin, and
the slice's view gave that wire as a lumped pin capacitance, which made the
top's view 52 ps optimistic for hold at ``sample{k}_valid``. The slice's
flow now keeps every port's buffer at its pin (runs record *Slice outline at
52% and wide supply pins*).

The asynchronous inputs (``smp_rst_n``, ``reg_rst_n``, ``power_good``) are
bounded in the block by an 8 ns maximum delay from the pin, and a Liberty
view carries no path exception. Their setup arcs in the top's view are
0.2 to 2.3 ns more optimistic than that bound, and the chip must constrain
them as asynchronous inputs of its own.

Port budgets
------------

Every budget below is measured from the mean arrival of the clock at the
level's registers, not from the clock pin. Each port is driven by
``sg13g2_buf_4`` and each output loaded with 20 fF. The figures come from
the locked limits of the top and from the mode constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Outside delay, max / min
   * - ``sample{k}_data``, ``sample{k}_channel``, ``sample{k}_sweep``,
       ``sample{k}_valid``
     - ``smp_clk``
     - ``func``, ``off``, ``capture``
     - input 3.5 / 0 ns
   * - ``axis_tready``
     - ``smp_clk``
     - ``func``, ``off``, ``capture``
     - input 3.9 / 0 ns
   * - ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``
     - ``smp_clk``
     - ``func``, ``off``, ``capture``
     - output 3.9 / 0 ns
   * - ``phase_switch``
     - ``smp_clk``
     - ``func``, ``off``, ``capture``
     - output 4.8 / 0 ns
   * - ``power_request``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - ``smp_clk``
     - ``func``, ``off``, ``capture``
     - half the period, 4.35 / 0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``scan_in[20]``
     - ``reg_clk``
     - every mode
     - input 20 / 0 ns
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[20]``
     - ``reg_clk``
     - every mode
     - output 20 / 0 ns
   * - every port
     - its clock at 40 ns
     - ``shift``
     - half the period, 20 / 0 ns
   * - ``smp_rst_n``, ``reg_rst_n``, ``power_good``
     - none
     - ``func``, ``off``
     - 8 ns from the pin to the first register, no hold
   * - ``smp_rst_n``, ``reg_rst_n``
     - ``smp_clk``, ``reg_clk``
     - ``capture``
     - input 4.35 / 0 ns and 20 / 0 ns, through the reset bypass

The clock insertion delays in the views, at an ideal clock edge, are:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow, max / min
     - Typical, max / min
     - Fast, max / min
   * - top, ``smp_clk``
     - 2.62 / 1.75 ns
     - 1.68 / 1.12 ns
     - 1.14 / 0.77 ns
   * - top, ``reg_clk``
     - 0.58 / 0.55 ns
     - 0.37 / 0.35 ns
     - 0.26 / 0.24 ns
   * - slice, ``smp_clk``
     - 1.62 / 0.99 ns
     - 1.03 / 0.63 ns
     - 0.69 / 0.42 ns

The slice's minimum is its SRAM clock, which runs about 0.5 ns ahead of its
registers on purpose.

Supplies
--------

Each rail enters on TopMetal2 at six taps, three on the south edge and three
on the west edge, and the chip's TopMetal2 rails must reach every tap. The
block's static drop is measured with the taps as ideal sources, so the
chip's own drop up to the taps adds to it. ``make tap_currents`` sums the
current through each tap from the sign-off's IR run (``ir/NET.current.csv``)
and checks that each rail's taps carry its whole current within 2%. The
final run, at 1.08 V in the workload's peak window:

.. list-table::
   :header-rows: 1

   * - Rail
     - South taps (mA)
     - West taps (mA)
     - Total (mA)
   * - ``VDD``
     - 0.34, 0.39, 0.40
     - 5.68, 6.64, 8.65
     - 22.10
   * - ``VDD_SW``
     - 32.06, 32.24, 34.69
     - 15.09, 33.90, 21.20
     - 169.18
   * - ``VSS``
     - 31.28, 30.54, 29.04
     - 35.80, 40.95, 23.67
     - 191.29

Taps are listed west to east and south to north. ``VDD``'s south taps are
at x = 924.88, 1,852.24 and 2,779.60 um, ``VDD_SW``'s at 1,381.92, 2,309.28
and 3,236.64 um and ``VSS``'s at 1,417.92, 2,345.28 and 3,272.64 um, under
the centres of slices 1 to 3. The specification's limit is 1.25 times peak
power, so the chip must size its rails for 1.25 times these currents.

The block's static drop at peak, with the taps as ideal sources, is VDD
0.17%, VDD_SW 0.60% and VSS 0.63% on the top's grid and 0.066% and 0.072%
inside a slice. The sums, 0.66% on VDD_SW and 0.70% on VSS, are 0.83% and
0.87% at 1.25 times peak, against the specification's 2% for block and chip
together.

The drop maps of the three rails of both levels are built by ``make
ir_maps`` into ``build/ir_maps``, each as a picture and a CSV. The top's
``VDD_SW`` and ``VSS`` maps cover every node of the rail, estimated from the
IR run's currents and held to its slice pin voltages.

Regulator handshake
-------------------

``power_request`` and ``power_good`` form a four-phase handshake with the
chip's ``VDD_SW`` regulator (specification, *Power sequence*). The block
asks for the rail and waits. The chip must meet these rules:

* ``power_good`` rises only once ``VDD_SW`` is in its operating range after
  ``power_request`` has risen, and ``VDD_SW`` stays in range until
  ``power_request`` falls.
* ``power_good`` keeps each level until ``power_request`` changes, free of
  glitches. It falls once the rail is off after ``power_request`` has
  fallen, as late as the regulator needs, and stays low while
  ``power_request`` is low, also after ``smp_rst_n``. The block waits for
  it. It passes a two-stage synchronizer on ``smp_clk``, so the block sees a
  change two to three cycles later.
* The regulator cuts ``VDD_SW`` only after ``power_request`` has fallen, and
  no sooner than one ``smp_clk`` period (8.7 ns) after it. In a power-down
  the clamps close two cycles before ``power_request`` falls. On
  ``smp_rst_n`` both fall together, and the clamp enable then needs up to
  one period to reach the farthest clamp.

After ``power_good`` the block holds ``slice_reset`` for 64 cycles, opens
the clamps and reloads 1,024 gains, so the slices are on about 1,100 cycles
after the synchronized ``power_good``.

From release 1.1 the regulator may also cut ``VDD_SW`` by itself on an
over-current in a slice, whatever ``power_request`` is, provided that
``power_good`` falls at least 50 ns before the rail leaves its range. The
block then closes the clamps within three ``smp_clk`` edges of the pin and
keeps ``power_request`` low for at least 256 cycles (2.226 us). A power-up
that the regulator does not answer within ``POWER_TIMEOUT`` is abandoned the
same way; the time-out is off after reset. The integration notes (*Regulator
faults*) give the rules for the regulator and for software.

Test interface
--------------

Full scan runs through 21 chains, none of which leaves its level:

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in`` / ``scan_out`` bits)
     - Level
     - Clock
     - Length (flops)
   * - 0 to 15, four a slice
     - slices
     - ``smp_clk``
     - 583 or 584
   * - 16, 18, 19
     - top
     - ``smp_clk``
     - 628
   * - 17
     - top
     - ``smp_clk``
     - 710
   * - 20
     - top
     - ``reg_clk``
     - 79

In ``shift`` both clocks run at 40 ns (25 MHz) with ``test_mode`` and
``scan_en`` high and both resets held high, so a full load took 628 shift
cycles for the top's chains of release 1.0; the 82 flops of release 1.1
join chain 17, whose end lay nearest to their modules, so a full load of
release 1.1 takes 710 shift cycles. In ``capture`` ``scan_en`` is low and the clocks run at their
functional periods. The clamp register and the ``power_request`` register
are in no chain and hold their value while ``test_mode`` is high, so the
tester sets the power state through the register port first. The slices'
chains pass the clamps, so they are tested with the slices on
(``STATUS[3:0]`` reads 5). The lengths come from
``scripts/scan_chains.py`` on the final netlists.

Memory BIST runs a March C- test through every macro's BIST port and is
started from the register port (interface, *Register map*): ``COMMAND`` bit
2 runs the slices' controllers, only in power state ``ON``, and bit 3 the
top's, only before the master table has been written. ``BIST_STATUS``
gives each result. A slice run is followed by clearing and a reload.

Physical checks at the chip
---------------------------

The sign-off ran the kit's main DRC deck and LVS on both levels' GDS, and
both passed. The kit's extra DRC rules take over an hour at the top's size
and the sign-off leaves them out above 10,000 cells, so they were run once on
each level with a configuration of its own (runs record *The kit's extra DRC
rules on both levels*). The slice passed them. On the top they flagged the
six south supply buses of the TopMetal2 grid, 42.24 um tall, under rule
Slt.c.TM2, and release 1.1's GDS carries slits on the kit's TopMetal2 slit
layer there. The slits are in the GDS alone: the DEF, the abstract and the
IR run do not have them. The density rules were run on neither level,
because the block carries no metal fill of its own and density can only be
judged on the chip's filled layout. Note that the top's TopMetal2 straps covered 65% of
that layer in the signed-off grid, against its 70% maximum, so chip fill
has little room there.

Chip integration must therefore run the kit's whole DRC deck (main, extra
and density rules) on the chip's filled GDS, chip LVS, and an antenna check
across the block's edge on that GDS. The top's abstract gives each pin's gate
and diffusion areas but not the metal between the pin and its port buffer,
so an abstract-level antenna check is only a first look. The
project's own script measured TM2.bR on the top (5 um between TopMetal2
lines over 5 um wide that run side by side for more than 50 um), and chip
rails that join the taps must keep the same rule.

The 125 MHz grade
-----------------

The grade is handed over with the same views as release 1.1, built by ``make
grade_views`` into ``build/radiometer_slice_125/views`` and
``build/radiometer_backend_125/views`` under the same file names. Its
figures come from the grade's whole sign-off runs and ``make grade_checks``
(runs records *Slice of the 125 MHz grade* and *Top of the 125 MHz grade*).

* The abstracts keep release 1.1's outline, pins and pin positions: ``make
  grade_abstract`` finds both equal to release 1.1's abstracts of the same
  level, line for line, but for the pins' antenna figures. The pin order
  tables are the same.
* The timing views lie within 0.7 ps (slice) and 9.4 ps (top) of flat timing
  at all three corners, both pessimistic.
* ``smp_clk`` is 8.000 ns in ``func``, ``off`` and ``capture``, and every
  budget of half a period is 4.0 ns. The absolute budgets of the table above
  and ``reg_clk`` at 40 ns stay. The constraints are
  ``grade/sdc/LEVEL_125_MODE.sdc`` and their written-out views.
* The regulator may cut ``VDD_SW`` no sooner than one period (8.0 ns) after
  ``power_request`` falls. After a fault or a time-out, ``power_request``
  stays low for at least 279 cycles (2.232 us), so the 2.226 us rule for the
  regulator holds at both grades.
* The six south supply buses are two TopMetal2 straps each, 18.12 um wide
  and 6 um apart, on the same taps. No TopMetal2 shape is wider than 30 um,
  so the GDS needs no slits, and the kit's extra DRC rules passed on the
  grade's top GDS with the main deck. TopMetal2 covers 57.0% of the die.
* The static drop at peak is VDD 0.19%, VDD_SW 0.65% and VSS 0.68% at the
  top, and 0.92% (VDD_SW) and 0.93% (VSS) over both levels at 1.25 times
  peak, against 2%. The workload draws 224.1 mW at the slow corner.

Release 1.3
-----------

Release 1.3 is the 125 MHz grade with spare cells in both levels and a
metal-only ECO on the spared top (specification, *Release 1.3*; physical
plan, *Release 1.3: spare cells and a metal-only ECO*). It is handed over
with the same views as the grade, under the same file names, plus each
level's spare list. ``make spares_views`` builds the spared slice's views
into ``build/radiometer_slice_125_spares/views``, and ``make metal_eco``
then ``make metal_eco_views`` the ECO top's into
``build/radiometer_backend_125_metal_eco/views``. Its figures come from the
whole sign-off runs of the spared slice and of the ECO and from ``make
spares_slice_checks`` and ``make metal_eco_checks`` (runs records *Slice of
release 1.3 with spare cells* and *Metal-only ECO of release 1.3*).

* The abstracts keep release 1.2's outline, pins and pin positions: ``make
  metal_eco_abstracts`` finds both equal to release 1.2's abstracts of the
  same level, line for line, but for the pins' antenna figures.
* The spare list (``LEVEL_spares.csv``) gives each spare cell's instance,
  cell, cluster, place and orientation, and whether an ECO has taken it. The
  slice has 18 clusters and the top 26, of which release 1.3's own change
  takes 11 cells. A later change in metal can take the rest: every cluster
  holds two ``sg13g2_dfrbpq_2`` flip-flops on the ``smp_clk`` tree, two
  NAND2, two NOR2, two inverters, a MUX2, an AOI21, a ``buf_4``, its tie
  cells and an antenna diode.
* The constraints of the ECO top are ``metal_eco/sdc/radiometer_backend_125_metal_eco_MODE.sdc``
  and their written-out views. They are the grade's, with the clamp
  register's clear from ``power_good`` in ``shift`` and ``capture`` held
  within 8.0 ns of the pin.
* The timing views lie within 0.7 ps (slice) and 8.4 ps (top) of flat
  timing at all three corners. Flat timing of the ECO's top with its spared
  slices gives setup +0.178 ns and hold +0.015 ns.
* The static drop at peak is VDD 0.19%, VDD_SW 0.65% and VSS 0.69% at the
  top, and 0.92% (VDD_SW) and 0.94% (VSS) over both levels at 1.25 times
  peak, against 2%. The workload draws 225.4 mW at the slow corner.
* The kit's extra DRC rules with the main deck passed on the spared
  slice's GDS and on the ECO's top GDS (runs record *The kit's extra DRC
  rules on both levels*).
* With ``test_mode`` high a regulator trip now closes the clamps without a
  clock edge. The chip's test program must leave test mode only with
  ``smp_rst_n`` low (integration notes, *Release 1.3*).
* ``ID`` reads ``0x5244_4232``.

Release 2.0
-----------

Release 2.0 is the derivative for a channelizer with 512 channels a sweep
(specification, *Release 2.0*). It keeps release 1.3's function at
115 MHz, the supplies, the clamps, the 21 scan chains, the edge of every pin
group and six TopMetal2 taps a rail, but its deeper memories need an
outline of its own. ``make derivative`` lays out both levels and builds
their views, and ``make CHANNELS=512 LEVEL=radiometer_slice views`` and
``make CHANNELS=512 LEVEL=radiometer_backend views`` build the views alone,
into ``build/radiometer_slice_512/views`` and
``build/radiometer_backend_512/views`` under the names of *Views*:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Files
   * - GDS, DEF, abstract
     - ``LEVEL.gds``, ``LEVEL.def``, ``LEVEL.lef``
   * - Timing, parasitics
     - ``LEVEL_CORNER.lib`` and ``LEVEL_CORNER.spef`` at
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - Constraints
     - ``LEVEL_MODE.sdc`` for ``func``, ``shift``, ``capture`` and (top)
       ``off``, from ``derivative/sdc/LEVEL_512_MODE.sdc``
   * - Netlists, power intent
     - ``LEVEL.v``, ``LEVEL_power.v`` and (top) ``radiometer_backend.upf``
   * - Pins, spares
     - ``LEVEL_pins.csv``, ``LEVEL_spares.csv`` (20 clusters in the slice,
       27 in the top)

Figures come from the clean ``make signoff`` at ``b52aa65``, which signed
off release 2.0 with both levels' own checks, on the layouts of ``b813b55``
(slice) and ``251effa`` (top) that the views are built from (run record
*make signoff from a clean checkout*, *Release 2.0*).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Release 2.0
   * - Slice outline
     - 1,029.60 x 1,905.12 um, 1,961,512 um\ :sup:`2`
   * - Top die, bounding box
     - 4,317.60 x 2,878.40 um, 12.43 mm\ :sup:`2`
   * - Notch
     - 1,727.52 x 719.60 um, from x = 2,590.08 um and y = 2,158.80 um
   * - Signal pins
     - top 401 (237 south, 158 west, 6 north), slice 259 (59 south, 200
       north)
   * - Clamped slice outputs
     - 114 a slice, 456 on the one clamp register
   * - Static drop at 1.25 times peak, both levels
     - 0.99% on ``VDD_SW`` and on ``VSS``, against 2%

At the ports only the channel buses change. ``sample{k}_channel`` becomes
``[8:0]`` (channels 0 to 511), and in the slice ``sample_channel``,
``coef_channel`` and ``dump_channel`` widen to nine bits as well, so a
slice has one output more. ``TABLE_ADDRESS[10:0]`` is a register field, not
a pin (interface, *Release 2.0*). Along the south edge each group runs
``sample{k}_data[0]`` to ``[47]``, ``sample{k}_channel[0]`` to ``[8]``,
``sample{k}_sweep`` and ``sample{k}_valid`` west to east, and the pin tables
give every position. The top's abstract is drawn as in *Abstract of the
top*, and the notch trial passed on it with the 1.x stand-in of 1,488 x
620 um. The taps keep their edges and move with the die:

.. list-table::
   :header-rows: 1

   * - Rail
     - South taps, x (um)
     - West taps, y (um)
   * - ``VDD``
     - 1,069.84, 2,141.68, 3,213.52
     - 2,085.36, 2,405.36, 2,725.36
   * - ``VDD_SW``
     - 1,598.88, 2,670.72, 3,742.56
     - 362.74, 1,002.74, 1,602.74
   * - ``VSS``
     - 1,634.88, 2,706.72, 3,778.56
     - 462.74, 1,422.74, 2,385.36

The top's tree balances each slice's clock pin plus the insertion delay of
the slice's timing view against the top's registers. The view gives the
slice's latest register, 1.889 ns behind the pin at the slow corner, while
its registers average 1.535 ns, so on the first top layout the slices ran
0.46 ns ahead of the top and flat timing failed at the top's ports. After
the tree, two or three buffers (``u_slice{k}_clock_delay*``) now stand
ahead of each slice's pin and bring it to the top's register mean less
1.665 ns (physical plan, *Slice clocks at the top*). The slices' registers
then lie 0.04 to 0.08 ns ahead of the top's, and flat timing passed with
setup +0.091 ns and hold +0.042 ns.

The delay buffers belong to the top's layout. A chip that builds the top's
clock tree again must keep each slice's pin 1.665 ns ahead of the top's
register mean at the slow corner, rather than balance the pin against the
insertion delay that the slice's view gives, or the top's ports lose the
margin that flat timing shows.

``make CHANNELS=512 LEVEL=<level> view_timing`` compares a level's views
with flat timing of that level, as in *Timing views against flat timing*.
The views lay within 1.3 ps (slice) and 14.1 ps (top, slow setup at
``scan_out[11]``) of flat timing in that run. The budgets of *Port
budgets* hold at 8.695 ns.

* After ``power_good`` the block holds ``slice_reset`` for 64 cycles, opens
  the clamps and reloads 2,048 gains in about 2,050 cycles (17.8 us).
* The regulator's rules are release 1.1's at 115 MHz, so a regulator built
  for releases 1.x serves. The clamp net crosses the larger die and is
  timed within one cycle. Release 1.3's rules for test mode hold, and
  ``ID`` reads ``0x5244_3531``.
* Both levels pass the kit's extra DRC rules as well, the slice in its
  whole runs and the top in a run of its own (run record *The kit's extra
  DRC rules on both levels*, *Release 2.0*). Density was run on neither
  level, so the chip must run the checks of *Physical checks at the chip*
  on its filled GDS. TopMetal2 keeps TM2.bR (186 shapes).
* Neither level's IR run counts the difference in voltage between one
  slice's supply pins, because the top's run ties a slice's pin centres
  together and the slice's run takes every pin as an ideal source. The
  records give no such figure and no tap currents for release 2.0, so the
  chip's own IR run must cover both, at 1.25 times peak.

Known limits
------------

* The kit has one set of extraction rules, so the three SPEFs of a level are
  alike and only the cells and SRAMs change with the corner.
* Liberty views carry no path exceptions. Apart from the asynchronous inputs
  this touches only paths between the two clocks, which stay inside the
  register port.
* The views are written in the functional mode only. The scan modes are
  handed over as constraints for timing the netlists.
* The top's GDS boundary layer is the bounding rectangle, not the L.
* In releases 1.0 to 1.2, while ``test_mode`` is high the clamp register
  holds its value, so a regulator trip during a scan test on the tester
  leaves the clamps open. The instrument never runs in test mode
  (specification, *Test modes*). Release 1.3 clears the register from
  ``power_good`` in test mode.
* The top's abstract gives no partial metal areas for antenna checks, only
  the gate and diffusion areas behind each pin.
