Radiometer back end physical plan
=================================

The die is an L: a rectangle 1.5 times as wide as tall, with its northeast
corner notched 40% of the width by 25% of the height for the housekeeping
ADC. The four slices stand west to east along the south edge, each directly
above its own sample pins, and the top fills the west leg above them. The
slices set the size of everything, so we derive the slice first.

Figures marked as estimates come from the macros' LEF and the planned cell
counts. The *Measured* columns come from the signed-off layouts of the
slice and the top (run records *Slice outline at 52% and wide supply pins*
and *Whole sign-off of the top*, third run), apart from synthesized cell
counts.

Die and core
------------

A slice holds three 256x32 two-port macros (702.83 x 136.97 um each) and one
512x32 two-port macro (685.49 x 219.77 um), 439,450 um\ :sup:`2` in all. We
expect about 17,000 cells, or 320,000 um\ :sup:`2` once scan, the clock tree
and repair are in. At 52% utilization (cells and macros over the core,
routed, without fill) the slice core is then
(439,450 + 320,000) / 0.52 = 1.46 mm\ :sup:`2`.

The slice must be at least as wide as its widest macro (703 um) plus the
side channel for its north-south routing. The channel under the notch sets
the width, though. A slice core ``W`` wide is 1.46 mm\ :sup:`2` / ``W`` tall,
and its outline adds about 5 um on each side. Four slices with three gaps
of 40 um and a die margin of 30 um make the die ``4 W + 220`` um wide and,
by the aspect ratio, ``(4 W + 220) / 1.5`` tall. The notch takes the top
quarter of that height, and the slices stand 30 um above the south edge.
The channel between them is then about ``2 W + 72 - 1,460,000 / W`` um.

.. list-table::
   :header-rows: 1

   * - Slice core width
     - Slice outline
     - Die
     - Channel under the notch
   * - 853 um (macro and a 150 um side channel)
     - 863 x 1,720 um
     - 3,632 x 2,421 um
     - 66 um
   * - 870 um
     - 880 x 1,686 um
     - 3,699 x 2,466 um
     - 134 um
   * - 875 um
     - 885 x 1,678 um
     - 3,719 x 2,479 um
     - 151 um

The channel must carry 300 to 400 signals (below), so we take a core width
of 875 um, which leaves a side channel of 172 um in the slice. Note how
sensitive the channel is. One more micrometre of slice width gives about
4 um of channel, and every 1% of slice cell area above the estimate costs
about 7 um, so the first synthesis must be checked against this margin
before the floorplan is frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Measured
   * - Slice cells
     - 17,000, 320,000 um\ :sup:`2`
     - 12,746 synthesized, 16,631 placed with scan, tree and repair,
       282,014 um\ :sup:`2` (slice sign-off run)
   * - Slice core
     - 875 x 1,671 um
     - 875.04 x 1,591.38 um (421 rows), 51.81% utilization routed
   * - Slice outline
     - 885 x 1,678 um
     - 884.64 x 1,598.94 um (1,414,486 um\ :sup:`2`)
   * - Slice origins (south-west corners)
     - x = 30, 955, 1,880, 2,805 um; y = 30 um
     - x = 30.24 um plus multiples of the 927.36 um pitch, gaps of
       42.72 um
   * - Die
     - 3,720 x 2,480 um
     - 3,739.68 x 2,493.12 um
   * - Notch
     - 1,488 x 620 um, west edge at x = 2,232 um, lower edge at
       y = 1,860 um
     - west edge at x = 2,243.52 um, lower edge at y = 1,869.84 um
   * - Channel under the notch
     - about 150 um (y = 1,708 to 1,860 um)
     - 240.66 um (slice tops at y = 1,629.18 um)
   * - Top macros
     - two 1P 256x64 (784.48 x 118.78 um) and two 1P 512x32
       (416.64 x 191.34 um), 345,800 um\ :sup:`2`
     - fixed by the kit
   * - Top cells
     - 13,000 of its own, about 245,000 um\ :sup:`2`, plus 452 clamps
       (4,100 um\ :sup:`2`)
     - 8,998 synthesized, 13,374 routed, 265,554 um\ :sup:`2`
   * - Top utilization
     - about 30% of the west leg, the channel and the gaps
     - 67.2% of the core with the slices and SRAMs counted

Slice 3 lies wholly under the notch and slice 2's east 530 um as well. The
slice's outputs leave its north edge east of the clock pin, so the channel
carries every signal of slice 3 and the outputs of slice 2, about 310, plus
repeaters. Metal3 and Metal5 run horizontally at a 0.42 um pitch, which
gives 2 x 150 / 0.42 = 714 tracks, so the channel runs at 45 to 55% of its
horizontal tracks before the grid takes its share.

Slice
-----

Every macro is placed with its pins (Metal2, all on one long edge) facing
the logic that uses them, flush with the east edge of the core, so the side
channel runs along the west edge. From south to north:

.. list-table::
   :header-rows: 1

   * - Strip
     - Height (um)
     - Contents
   * - Input and correction band
     - about 320
     - input registers at the south pins, the gain product, sum and
       difference
   * - Coefficient RAM, pins south
     - 137
     - 2P 256x32
   * - Difference RAM, pins north
     - 137
     - 2P 256x32
   * - Accumulation band
     - about 370
     - detection products, bypass, difference and total power adders
   * - Total power RAM, pins south
     - 137
     - 2P 256x32
   * - Cross RAM, pins north
     - 220
     - 2P 512x32
   * - North band
     - about 340
     - cross accumulator, dump output registers, control, north pins

The macros take 631 um of the height, and the three bands share the other
1,025 um as 31%, 36% and 33%, our estimate of their cells. The shares are
set again from the first synthesis.

The macros block Metal1 to Metal4, and Metal5 is horizontal, so signals
between bands cross a macro strip only in the side channel, on Metal2 and
Metal4. The busiest crossing, between the correction and accumulation bands,
carries the separated samples, the coefficient write bus and the controls,
about 200 signals, against about 700 vertical tracks in 172 um.

Top
---

The two readout buffers sit at the west end of the west leg, near the stream
pins. The master tables sit toward the east end, near the adaptation engine
and the start of the coefficient buses. The phase-switch and power
sequencers sit under their pins on the north edge of the west leg.

Each slice's 113 clamps, with the first register of its dump bus, stand in a
strip of the top along the slice's north edge. Slices 0 and 1 send their
dump buses straight north into the top. Slices 2 and 3 send theirs west
through the channel, beside the ``VDD`` and ``VDD_SW`` grids. The clamp
register sits at the centroid of the four strips, just north of the middle
gap, about 1,830 um from the far ends of slices 0 and 3.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South, under slice ``k``
     - ``sample{k}_*``, in the front end's pin order, which the pin order
       file gives
   * - South, middle gap
     - ``smp_clk``
   * - West, above slice 0
     - ``axis_*``, ``reg_*``, ``reg_clk``, ``smp_rst_n``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - North edge of the west leg
     - ``phase_switch[3:0]``, ``power_request``, ``power_good``
   * - East and notch edges
     - none

Signal pins on the west edge stay above y = 1,708 um, because slice 0 fills
the edge below that.

Power grid
----------

``VDD`` feeds the top and ``VDD_SW`` the slices, and ``VSS`` is shared. Each
rail enters on TopMetal2 at six taps, three on the south edge and three on
the west edge. TopMetal2 carries the three chip rails and nothing else.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - Slice
     - Metal1
     - horizontal
     - cell rails
   * - Slice
     - Metal5
     - horizontal
     - straps over the macros, joining their Metal4 supply pins to
       TopMetal1
   * - Slice
     - TopMetal1
     - vertical
     - straps, which are the slice's ``VDD_SW`` and ``VSS`` pins
   * - Top
     - Metal1, Metal5, TopMetal1
     - as in the slice
     - the top's own grid on ``VDD`` and ``VSS``
   * - Top
     - TopMetal1 in the gaps
     - vertical
     - ``VDD`` from its south taps, north to the top's region
   * - Top
     - TopMetal2
     - horizontal
     - straps of all three rails from the west taps, crossing the slices
       unbroken and landing on the slices' TopMetal1 pins

The slice's TopMetal1 pins are 6 um wide, so that three columns of TopVia2
cuts fit where a TopMetal2 strap crosses one. With one column, on 2.2 um
pins, those crossings and the pins themselves took half of the top's drop
(``runs/top_grid_ir.rst``). The buses of the south taps lie in the 42 um
strip between the south straps and the lowest slice strap, landed on every
slice pin of their net beneath them.

``VDD``'s south taps lie in the three slice gaps and drop to TopMetal1 at
once, so no ``VDD`` line crosses the horizontal TopMetal2 straps of the
other rails. In the middle gap the ``VDD`` strap shares the 40 um with the
``smp_clk`` trunk, which runs on Metal4 beside it.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
are kept 5 um apart (the kit's TM2.bR), straps and rings included. The
project's own script measures this on the final layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - South taps
     - West taps
   * - ``VDD``
     - in the three slice gaps (x = 935, 1,860, 2,785 um)
     - in the top's part of the west edge, between the signal groups
   * - ``VDD_SW``
     - under the centres of slices 1, 2 and 3 (x = 1,381.92, 2,309.28 and
       3,236.64 um), each opening into a bus that runs west to the slice's
       edge over its pins
     - along slice 0, at a sixth, a half and five sixths of its height
   * - ``VSS``
     - beside the ``VDD_SW`` taps (x = 1,417.92, 2,345.28 and
       3,272.64 um), each opening into a bus that runs east
     - two along slice 0, between the ``VDD_SW`` taps, and one in the top's
       part

Static drop budget
------------------

The limit is 2% of each rail at 1.25 times peak power. Drop scales with
current, so at peak it is 2% / 1.25 = 1.6%. The slice's grid and the top's
grid are in series for ``VDD_SW`` and ``VSS``, and we share the 1.6% out as
0.6% inside a slice and 1.0% on the top, which is 6.5 mV and 10.8 mV at
1.08 V. The slice is measured from its own TopMetal1 pins and the top from
the six taps of each rail. Peak is full-scale noise on all four slices with
a dump, an adaptation pass and the stream all running, which is the window
of the workload run.

.. list-table::
   :header-rows: 1

   * - Rail
     - Level
     - Budget at peak
     - Measured
   * - ``VDD_SW``
     - slice
     - 0.6%
     - 0.066%
   * - ``VSS``
     - slice
     - 0.6%
     - 0.072%
   * - ``VDD``
     - top
     - 1.0%
     - 0.17%
   * - ``VDD_SW``
     - top
     - 1.0%
     - 0.60%
   * - ``VSS``
     - top
     - 1.0%
     - 0.63%

Timing budgets
--------------

At the slow corner (1.08 V, 125 C) the period is 8.695 ns with 0.26 ns of
setup uncertainty. A read of the slice's 512x32 macro takes 6.62 ns, or
6.95 ns with the 5% derate, and a register's setup about 0.2 ns, which
leaves 8.695 - 0.26 - 0.2 - 6.95 = 1.3 ns for wire and skew. This path sets
the period. Every SRAM read therefore lands in a register at the macro's
pins with no logic in between.

.. list-table::
   :header-rows: 1

   * - Macro
     - Read, slow (derated)
     - Left for wire and skew
   * - Slice 2P 512x32 (cross)
     - 6.62 ns (6.95 ns)
     - 1.3 ns, plus 0.5 ns from the early macro clock
   * - Slice 2P 256x32
     - 5.32 ns (5.59 ns)
     - 2.6 ns
   * - Top 1P 512x32 (master table)
     - 6.45 ns (6.77 ns)
     - 1.5 ns
   * - Top 1P 256x64 (readout buffer)
     - 5.22 ns (5.48 ns)
     - 2.8 ns

The macros' address and data inputs have negative setup but 0.8 to 1.4 ns
of hold at the slow corner, depending on slews. Clocking the macros 0.5 ns
ahead of their registers takes 0.5 ns off that hold and gives it to the
read, and hold buffers cover the rest.

Port budgets at the top follow from the external delays:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, after uncertainty
   * - ``sample*``
     - 3.5 ns
     - 4.9 ns, registered at the slice's south pins
   * - ``axis_*``, both ways
     - 3.9 ns
     - 4.5 ns; ``axis_tready`` drives only a skid register
   * - ``phase_switch``
     - 4.8 ns
     - 3.6 ns, from registers under the pins
   * - ``reg_*``, on ``reg_clk``
     - 20 ns
     - 18.8 ns
   * - every other port, and every port in scan shift
     - half the period
     - 4.1 ns at 115 MHz

The slice's north ports are registered on both sides, in the slice's north
band and in its clamp strip, so each side gets half the period. Its sample
inputs see the top's 3.5 ns plus the short run from the top's pin to the
slice's.

Two paths cross the L and get a full cycle each, with repeaters and no
logic. The clamp enable runs from the clamp register to 452 clamps spread
over four strips, up to about 1,830 um each way, and ends at the first dump
registers. The dump buses of slices 2 and 3 run from their strip registers
through the channel to the collector near the buffers, up to about 3.5 mm.
The coefficient bus and the controls to slices 2 and 3 cross the same
distance and are treated the same way.

Minimum integration length
--------------------------

A dump holds the readout buffer for one slot. With ``axis_tready`` high:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Part 0 sweep, 256 beats
     - 256
   * - Header
     - 1
   * - Cross real, one word in two cycles, up to one cycle waiting for its
       turn and an empty cycle at the end
     - 513
   * - Difference
     - 256
   * - Cross imaginary, two cycles waiting for its turn, one word in two
       cycles and an empty cycle at the end
     - 514
   * - Total power
     - 256
   * - Statistics and status
     - 3
   * - Slot
     - 1,799

The cross imaginary block also waits for the end of part 1, which comes at
cycle 512, well before the block's turn at cycle 1,027.

The buffer itself is free once the total power block has been read, at
about cycle 1,796, because the last three words need no buffer row. At one
beat a cycle, 8 sweeps take 2,048 cycles. Phases 4 pairs apart therefore
start the next slice's part 0 2,048 cycles after the previous one, which
leaves 252 cycles. That margin must cover the collector's pipeline and the
offset between the sweeps of the four sample streams, so we ask the front
end to keep its streams within 200 cycles of each other. Gaps in
``sample{k}_valid`` lengthen every sweep and only add to the margin, because
the stream runs at the clock rate.

Four slices 4 pairs apart need 16 pairs, and a length in multiples of 4
spaces them in equal quarters. The reset values follow: an integration of
16 pairs and phases of 0, 4, 8 and 12. A receiver that holds
``axis_tready`` low stretches the slot, and the dumps that then meet a busy
buffer are dropped and counted.

Clock tree
----------

``smp_clk`` enters on the south edge in the middle gap and runs north in the
gap to a branch point just north of the slices, beside the clamp register.
From there it feeds the four slices' clock pins (mid-width on their north
edges, at x = 472, 1,397, 2,322 and 3,247 um) and the top's own tree.
Slices 1 and 2 are about 460 um from the branch point and slices 0 and 3
about 1,390 um, so the near branches are padded to equal delay.

The top's registers that exchange data with a slice (its clamp strip, the
coefficient bus, the sequencer) are balanced against the slice's pin
arrival plus the slice's own insertion delay, as the slice's timing view
gives it. The top's tree treats each slice clock pin as a sink with that
delay, so a top register and a slice register see about the same edge.

Inside a slice the macros are clocked about 0.5 ns ahead of the registers.
This buys read time and SRAM input hold, and costs only SRAM input setup,
where the Liberty shows slack.

``reg_clk`` enters on the west edge and stays inside the register port.
``scan_en`` gets a buffer tree of its own. In scan shift both clocks run at
40 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - Slice insertion delay, registers
     - from the slice's tree
     - after the slice's tree
   * - Early clock at the slice macros
     - 0.5 ns
     - after the slice's tree
   * - Skew between slice pins at the top
     - balanced to the slices' views
     - after the top's tree

Release 1.1 on the routed top
-----------------------------

Release 1.1 is a functional ECO on the routed top of release 1.0, so the
outline, pins, grid and the place of every 1.0 cell stay. The synthesis of
the patched RTL is 347 cells larger (82 of them flops), and we planned on
250 to 450 added cells in the power sequencer, the register file, the dump
collector and the table's reload. These sit in the west leg around the
register file, where rows are full, so the ECO takes room from the fillers
and never from a 1.0 cell. New flops take the nearest ``smp_clk`` leaf with
room under the fanout limit of 8, or a new leaf buffer beside it, and join
the ``smp_clk`` scan chain whose last flop lies nearest to their module.
The clamp register's cone grows by the fault term, and its enable must
still cross the L in one cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured (runs record *Release 1.1 as an ECO on the routed top*)
   * - Cells added
     - 250 to 450
     - 928, with 156 fanout buffers on 1.0 nets
   * - 1.0 cells moved
     - none
     - none
   * - Slack at the clamp register's D pin, slow corner, flow timing
     - positive
     - 1.510 ns (1.0: 2.403 ns)

The 125 MHz grade
-----------------

The grade runs release 1.1's function at 8.000 ns on both levels, laid out
anew on the outlines, pins, pin orders, notch and TopMetal2 taps of release
1.1, so that it drops into the same chip floorplan. The 0.695 ns that the
period loses come off every path that logic limits. A port with a
half-period budget loses 0.348 ns, because the grade's constraints compute
that budget from the period (4.0 ns); the absolute budgets stay.

The slice keeps the 1.0 netlist, synthesized with the 1.0 settings, so that
the floorplan stage gives the same 421 rows, outline and pins, and the
routed cells stay under 52% of the core. A synthesis at 8.000 ns would
restructure the correction multipliers, and the rows follow the synthesized
area, so one row more would leave the outline. The slice has 0.19 points of
utilization to spare, so any upsizing on critical paths must be paid for by
downsizing elsewhere.

The top is placed from the grade's synthesis (9,323 cells, one register
more than release 1.1 for the wider wait counter). As a new layout, the 1.1
logic is placed with its cones, so the clamp register's fan-out into the
dump collector and the coefficient reload sits beside them. The
capture-mode reset from ``smp_rst_n`` through the test-mode bypass reaches
slice 3's isolation registers by a buffer chain that the capture-mode repair
builds from the bypass multiplexer in the west leg east along the north of
the channel and then along the slices' north edge.

The six south supply buses, each 42.24 um tall in release 1.1, are two
straps of 18.12 um, 6 um apart, on the same taps. No TopMetal2 shape is then
wider than 30 um, so the layer needs no slits, and TM2.bR's 5 um beside
lines over 5 um wide holds.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 at 8.695 ns
     - Plan at 8.000 ns
     - Flow, final (ns)
   * - Slice: correction multipliers
     - +1.176
     - +0.48
     - +0.885
   * - Slice: ``slice_reset`` input to the dump register
     - +1.144
     - +0.80
     - +1.368
   * - Slice: 512x32 read to its flop
     - about +1.6
     - about +0.9
     - +0.839
   * - Top func: clamp register to the collector abort and reload
     - +0.383 (ECO's worst functional path)
     - -0.31 in the ECO's placement
     - +2.485
   * - Top capture: ``smp_rst_n`` to slice 3's isolation registers
     - +0.212
     - -0.14
     - +0.561
   * - Top: slice scan outputs to top scan ports
     - +0.955
     - +0.61
     - +0.541
   * - Top: clamp register D
     - +1.510
     - +0.8
     - +2.306

The release 1.1 figures are those that the plan started from (sign-off
and flat timing of the released layouts, and the flow's figure for the
clamp register). Flow figures come from ``scripts/slice_paths.tcl`` and
``scripts/top_paths.tcl`` on each level's final database with the finishing
stage's extraction (runs records *Slice of the 125 MHz grade* and *Top of the
125 MHz grade*, which also give each stage). The grade's sign-off figures
are in those records and in the README.

In scan capture ``smp_rst_n`` reaches every clock gate's enable through the
reset tree, from its pin within one period. On the top laid out for the
repairs of the drain, the collector, commands and the register port, two
gates at the tree's far leaves missed setup by up to 0.10 ns at the slow
corner. A stage after routing (``grade/flow/reset_rewire.tcl``) hangs their
reset inputs behind a buffer of their own, two buffers below the bypass mux,
and the worst capture check then keeps +0.006 ns.

Release 1.3: spare cells and a metal-only ECO
---------------------------------------------

Release 1.3 lays both levels of the 125 MHz grade out again from release
1.2's netlists, with spare cells in the base layers, and then makes a real
change on the routed top in metal only. The outlines, pins, pin orders,
notch, TopMetal2 taps and split south buses are release 1.2's.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds what a small late change needs: two flip-flops of the clamp
register's cell (``sg13g2_dfrbpq_2``, as in release 1.2's routed top), two
NAND2, two NOR2, two inverters, one MUX2, one AOI21, one buffer of drive 4,
one tie-high, one tie-low and one antenna diode. The cells abut in two rows
of 26.88 um each, the flip-flops in the lower row and the rest in the upper
one, so a cluster is 26.88 x 7.56 um, or 203.2 um\ :sup:`2`.

Every spare input sits on its cluster's tie cells: the flip-flops' resets,
the NAND2 and the AOI21 on the tie-high, the rest and the diode on the
tie-low, and the outputs are open. The flip-flops are clocked from the
level's ``smp_clk`` net in the base, so the clock tree is built with them
as sinks and an ECO adds no clock load. They are placed after the chains
are stitched and stay out of them. The gates and the tie nets are
``dont_touch``, so repair leaves them; the flip-flops are not, since the
tree builder stops on a fixed sink.

The insertion runs right after global placement (``spares/flow/insert.tcl``),
so that the clock tree, repair and routing see the clusters. It finds the
box of the placed logic, lays a grid over it, and puts a cluster at the free
place on the rows nearest to each grid point that itself stands on a row,
clear of macros, fixed cells, blockages and other clusters by 2 um. The
clusters are fixed (``FIRM``), so legalization moves the logic around them
and they keep their abutment. At the top, four more clusters stand beside
each of the power sequencer and the register file, found from the centre of
their cells. The spare list of each level is a hand-off view.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid pitch (um)
     - Clusters
     - Spare area (um\ :sup:`2`)
     - Utilization, release 1.2 to 1.3
   * - Slice
     - 220 x 250, over the three logic bands and the west column
     - 18 (at least 12)
     - 3,658
     - 51.5% to 51.8% of the 421 rows (52% allowed)
   * - Top
     - 400 x 280, over the west leg and the channel, and 4 + 4 dense
     - 26 (at least 24)
     - 5,284, 1.9% of the top's cells
     - 67.7% to 67.9% of the core

The spared slice keeps 0.15 points of utilization below the bar, so the
grid was chosen for 18 clusters rather than the plan's 12. Two changes of
the top's flow come with the spares, both as release 1.3's settings. Each
clamp moves under its slice pin before legalization: in a first trial,
global placement left the clamp of slice 3's ``scan_out[3]``, which feeds no
register in the strip, 850 um west of its pin, the slice's small port
buffer drove that wire, and ``scan_out[15]`` missed by 0.64 ns. Setup repair
also aims 0.3 ns past zero, because the capture reset path to slice 3's
isolation registers read 0.23 ns worse at sign-off than in the flow in
release 1.2; in the first trial it ended at +0.19 ns by the flow's
extraction.

A metal-only ECO
~~~~~~~~~~~~~~~~

A change after the base masks uses only spare cells and cells already
placed. It is made in four steps on the routed database, each a script of
the ECO's flow:

#. The netlist is changed by query (``metal_eco/flow/edit.tcl``): the
   nearest free spare of each kind is taken, its inputs leave the tie nets
   for the nets of the change, and the pins of placed cells move to the
   spares' outputs. No cell is added, removed, moved or resized, and fill
   stays. Every net that loses or gains a pin is listed as changed.
#. Every other net becomes special wiring with its exact shapes
   (``metal_eco/flow/hold_nets.py``), so the router keeps clear of it and
   moves none of it, clock nets included. The changed nets lose their wire.
#. The router routes the changed nets alone, and meets their antennas by
   layer changes or metal bridges; the cluster's diode is there for a net
   that needs one.
#. The changed nets' wires are spliced into the edited layout, which the
   grade's finishing stage then extracts and streams out.

The sign-off configuration of such an ECO freezes ports, pins, pin order,
outline, base layers and clock tree, and the TopMetal2 and TopVia2 grid,
against the spared top's routed DEF, with goals of no cell added, removed,
moved or resized and at most 50 nets rerouted.

Release 1.3's own change takes 10 spares (3 MUX2, 5 NOR2, 2 NAND2) and
28 nets, 10 of them new:

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - How
   * - Clamp register clear in test mode
     - one MUX2, 100 um from the clamp register
     - the register's reset takes ``test_mode ? power_good : old reset``; the
       old reset net equals ``rst_n`` whenever ``test_mode`` is low
   * - ``ID`` bits 0 and 1
     - 5 NOR2, 2 NAND2, 2 MUX2, beside the register file
     - an eight-input zero decode of the access address, and a multiplexer
       on the read data term of each acknowledge register bit, which at
       address 0 gives 0 for bit 0 and, for bit 1, bit 0's old term, which
       there equals ``update & !write`` since the old ``ID`` reads 1 in
       bit 0

Release 2.0: the 512-channel derivative
---------------------------------------

The derivative keeps the block's floorplan but not its outline: every
per-channel memory is twice as deep, and the slice's macros take 716,118
um\ :sup:`2` where 1.x's took 439,450. Both levels are laid out with the
1.x scripts and a settings file of the derivative's own
(``derivative/flow/``), and the figures below come from the first synthesis
and the first layouts (run record *Outline of the 512-channel derivative*).

Slice outline
~~~~~~~~~~~~~

The four macros stack 1,045 um high and 685.49 um wide, in the data-flow
order of 1.x: coefficient (2P 512x32, R0), difference (2P 512x32, MX), total
(2P 512x32, R0) and cross (2P 1024x32, MX), flush with the east edge of the
core. The core height follows from 52% utilization as in 1.x, so the core
width W is the one free figure, and the top's channel under the notch sets
it. With the top's 30.24 um margins, a 40 um gap snapped to the 3.36 um
slice step, and the slice's core margins, the channel is about
``2 W + 76 - A / W`` um, where ``A`` is the core area. The first synthesis
gives 12,808 cells, or 250,768 um\ :sup:`2` with every flop counted as its
scan twin. We plan 15.5% on top of that, the 1.x slices' 14% for the tree,
tie cells and repair and 1.5% for the spares, so ``A`` is 1,934,144
um\ :sup:`2` and 150 um of channel needs W of 1,002 um.

We take W = 1,020 um, the plan's figure, which keeps 223 um of channel, near
the 240 um that 1.x measured, for the dump buses of slices 2 and 3. Each
percent of cell area costs about 5.5 um of channel, and 0.24% adds a row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 slice
   * - Core
     - 1,020.00 x 1,897.56 um (502 rows), side channel 334.5 um
   * - Outline
     - 1,029.60 x 1,905.12 um, 1,961,512 um\ :sup:`2`
   * - Bands south, accumulation, north
     - 181, 377 and 272 um (the 1.x shares)
   * - Spare clusters
     - 20 on a 220 x 250 um grid (at least 12), 4,064 um\ :sup:`2`
   * - Utilization, placed and routed
     - 51.3% and 51.8%

Top outline
~~~~~~~~~~~

The die follows from the slice's abstract exactly as in 1.x. The slice pitch
is 1,071.84 um (42.24 um gaps), the row of four slices with the west margin
is 4,317.60 um, and the channel rule would need only 4,170.72 um, so the row
sets the width.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 top
   * - Die
     - 4,317.60 x 2,878.40 um, 12.43 mm\ :sup:`2` bounding box
   * - Notch
     - 1,727.52 x 719.60 um, from x 2,590.08 and y 2,158.80 um
   * - Channel under the notch
     - 223.44 um
   * - West leg above the slices
     - 2,590 x 943 um
   * - Readout buffers
     - 2 x 1P 512x64 at the west end, R0 and MX, 120.96 um apart
   * - Master tables
     - 2 x 1P 1024x32 at x 1,693.44 and 2,150.40 um, pins south
   * - Spare clusters
     - 27 (at least 24), of them 4 + 4 beside the power sequencer and the
       register file

The channel between the readout buffers is eight rows wider than in 1.x.
At 90.72 um the trial route after placement put 130 gcell edges over their
capacity, about a hundred of them in that channel, where the stream and dump
logic meets the pins of both buffers; at 120.96 um 37 were over in the whole
die. The south buses of slices 1 to 3 are two straps each, as in the grade.
The taps keep their edges and move with the die:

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

Cell counts
~~~~~~~~~~~

Only the memories grow, so the logic is nearly 1.x's. The slice's estimate
holds. The top's 13,000 is 13% short: its first synthesis is 9,438 cells,
and the clamp strips, the 27 spare clusters, the tree and repair bring the
routed top to 14,717 on its first layout and 14,603 with the slice clocks
balanced. We take 14,700 as the top's estimate from here on.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Routed
   * - Slice
     - 17,000
     - 12,808
     - 16,720
   * - Top, its own cells
     - 13,000, now 14,700
     - 9,438
     - 14,717 (first layout), 14,603

Macro reads
~~~~~~~~~~~

The cross RAM's read, 7.48 ns at 1.x's operating point and 7.85 ns with the
derate, leaves 0.38 ns before the early macro clock, so both trees clock
their macros about 0.5 ns ahead of the registers (``macro_clock_lead``), and
the cross RAM and master table reads are reported at every stage
(``make CHANNELS=512 LEVEL=<level> watched_paths``). In the routed slice the
cross, difference and total RAMs lead by 0.51 to 0.61 ns, and the
coefficient RAM by 0.18 ns only, as in 1.x, since no later tap stands near
it; its read keeps 1.19 ns. The top's tables lead by 0.43 to 0.45 ns and its
buffers by 0.63 ns.

Slice clocks at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's tree keeps the slices as sinks and balances each slice's clock
pin plus the insertion delay of its timing view against the top's
registers. The view gives the slice's latest register, 1.889 ns behind the
pin at the slow corner, while its registers average 1.535 ns, so on the
first layout the slices' registers were clocked 0.46 ns ahead of the top's
(0.15 ns in release 1.3, whose slice has a shorter tail). Flat timing then
failed on the top's ports, whose budgets stand against the mean arrival of
all registers. After the tree, buffers now go in ahead of each slice's pin
(``slice_clock_lead``) until the pin arrives at the top's register mean less
1.665 ns, the slice's mean plus the 0.13 ns by which the top's registers
move earlier from the tree's estimate to extraction. Two or three buffers a
slice brought the pins from 1.21 to 1.29 ns to 1.56 to 1.61 ns.

Scan-out clamps
~~~~~~~~~~~~~~~

A scan-out port takes a slice's chain through its clamp, so the clamp
enable's arrival counts against the port's 4.35 ns output budget. Timing
repair buffers the enable from the clamp register as chains, and on the top
laid out for the held-request and table-reset repairs slice 0's four
scan-out clamps sat fourteen cells down one of them and missed setup by up
to 0.127 ns at the slow corner. A stage after routing
(``flow/radiometer_backend/clamp_rewire.tcl``) moves the enables of scan-out clamps
with less than 0.2 ns of slack behind a buffer of their own, one a slice, on
the chain's net two cells below the register. The worst setup then reads
+0.278 ns at sign-off. Release 2.1's top, with its own hold ECO after
routing, does not need the stage. Release 1.3's spared top takes the same
stage, with a margin of 0.6 ns, since flat timing read its scan-out ports
more than 0.35 ns worse than its own timing. Release 1.1's ECO times these
ports at its global route, which read them up to 0.72 ns better than
sign-off, so it moves every scan-out clamp onto the clamp register's own
output, through one buffer for the two west slices and one for the east.

Release 2.1: power recovery
---------------------------

Release 2.1 keeps release 2.0's outline, pins, taps, macros and their
places, and lays both levels out again with less power (specification,
*Release 2.1*). Its settings (``low_power/flow/``) are read after release
2.0's, and the figures below are the sign-off's power at the slow corner on
the locked workload runs (run records *Power breakdown of release 2.0* and
*Power measures of release 2.1*).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the slice's 52.36 mW in the peak window, the four macros draw 28.45 mW,
the flops' clock pins and outputs 14.74, the other logic 5.75 and the tree
3.42. Every macro port is enabled in every cycle of the slice's workload,
and every access is used, since that workload blanks no pair, and the
datapath loads in every cycle. Over a whole integration the slice draws
52.13 mW, so the average and the peak differ only by the dump bank and the
statistics, which rest outside the dump pair. The top's own cells draw
27.82 mW at the peak and 16.43 mW over an integration: its buffers and
tables work in bursts.

So the slice's peak is reached only through its tree, its sizing and the
registers that hold even there. Each measure was judged on a routed trial
against release 2.0 on the same activity, in both windows:

.. list-table:: Slice, sign-off power in mW (peak pair / whole integration)
   :header-rows: 1

   * - Layout
     - Power
     - Saving against release 2.0
   * - Release 2.0
     - 52.356 / 52.127
     -
   * - Release 2.0's RTL, power-built tree
     - 51.518 / 51.286
     - 0.838 / 0.841
   * - the same with power recovery after routing
     - 51.467 / 51.235
     - 0.889 / 0.892
   * - Release 2.1's RTL with release 2.0's flow
     - 52.392 / 51.742
     - -0.036 / 0.385
   * - Release 2.1
     - 51.488 / 50.862
     - 0.868 / 1.265

The tree is the one measure that counts at the slice's peak. The slice's register
tree now uses 4x and 2x buffers with 2x buffers at the leaves, still eight
sinks a leaf: on release 2.0's placement the layout tool's estimate put it
at 2.94 mW against 3.70 mW, with five or six levels in place of eight to
ten, 85 ps of skew and 60 ps less hold to repair. The macros keep their own
8x buffers and the early clock, and their clock pins' slew at the slow
corner is 0.059 ns in the slice and 0.047 ns in the top on the final
layouts (limit 0.107 ns, design review P3). The top
keeps release 2.0's trunk and takes 2x leaves: a trunk of 4x buffers alone
saved more, but put the top's registers 0.91 ns later on twelve levels.

The power recovery stage sizes cells down on the routed slice, on extracted
wires, in every mode, down to a setup margin of 0.2 ns, and repairs hold only
where a path misses. Cells on the ports' paths keep their sizes, since the
top times them on through its own logic: sized down on a first try, the
slice's scan outputs cost the top's ``scan_out`` ports 0.55 ns. It saves
0.05 mW a slice, because release 2.0's repair had already sized the datapath
for its slack. On the routed top it sized 866 cells down for 0.016 mW and is
left out there.

The top takes a scripted hold ECO on its routed layout instead
(``low_power/flow/hold_eco.tcl``): a delay cell ahead of each of two scan
inputs, the readout buffer's from ``scan_in[17]`` and a register-file
setting's from ``scan_in[18]``, which flat timing across the hierarchy
failed by 0.024 and 0.017 ns at the fast corner. On the top laid out for the
held-request and table-reset repairs ``scan_in[18]`` reaches the chain at
``switching_pairs[9]`` and missed by 0.078 ns, so that input takes the
larger delay cell (``sg13g2_dlygate4sd3_1``). Flat, the slices' registers
set the ports' reference about 0.2 ns ahead of the clocks of the top's gated
registers, while the top's own run, referred to the top's registers, passed
there.

The clock gates and skipped accesses of release 2.1's RTL cost 0.04 mW at
the slice's peak, where the dump bank loads and no beat is blanked, and save
0.39 mW a slice over an integration. At the top they save 1.67 mW at the
peak and 2.40 mW over an integration: the stream queue, the trailer, the
statistics, the table staging and the readout buffers' write data hold
through most of both windows.

.. list-table:: Top's own cells on release 2.0's slices, mW (peak / whole integration)
   :header-rows: 1

   * - Layout
     - Power
     - Saving against release 2.0
   * - Release 2.0
     - 237.247 / 224.866
     -
   * - Release 2.0's RTL, 2x leaves
     - 236.424 / 223.998
     - 0.823 / 0.868
   * - the same with power recovery
     - 236.422 / 223.997
     - 0.825 / 0.869
   * - Release 2.1's RTL with release 2.0's flow
     - 235.573 / 222.471
     - 1.674 / 2.395

Slice clocks at the top
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's slice view gives 1.824 ns of insertion delay at the slow
corner (``max_clock_tree_path`` at its smallest slew; release 2.0's Liberty
reads 1.889 ns), and its registers average 0.210 ns later behind the clock
pin than release 2.0's 1.535 ns, since its tree has fewer and weaker
buffers. The top's lead (``slice_clock_lead``) is that mean plus the same
0.13 ns, 1.875 ns in place of 1.665 ns. One or two buffers a slice bring
the pins from 1.50 to 1.58 ns to 1.57 to 1.60 ns, against the top's register
mean of 3.476 ns on the tree's estimate.

Power goals
~~~~~~~~~~~

The goals take each level's release 2.0 figure in the locked peak window
less the savings above, with a tenth of a milliwatt a slice in hand for the
spread between layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 2.0
     - Expected saving
     - Goal, peak window
   * - Slice
     - 52.36 mW
     - 0.87 mW (tree 0.84, sizing 0.05, RTL -0.04)
     - at most 51.6 mW
   * - Top, its slices included
     - 237.25 mW
     - 5.96 mW (four slices 3.48, the top's tree 0.82, its RTL 1.67)
     - at most 231.9 mW

Release 2.1's layouts draw 51.49 mW a slice and 231.37 mW at the top in
the peak window, and 50.86 mW (over the slice's own integration) and
216.27 mW over a whole integration, against release 2.0's 52.13 and
224.87 mW. Each slice then averages 50.71 mW over the top's integration,
against 52.11 mW. None of these averages is a sign-off figure.
