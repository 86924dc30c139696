Top floorplan, grid and first layout
====================================

This was the first run of the top on its real netlist (8,614 cells after
synthesis) and the slice's own abstract and timing views, from the floorplan
to a routed database and GDS.

Sizes
-----

The slice abstract is 884.64 x 1,587.60 um. Slice offsets are kept to
multiples of 3.36 um, where the Metal2 to Metal4 tracks of slice and top meet,
so the slice pitch is 40 um of gap rounded up, 927.36 um, and the gap is
42.72 um. With a west margin of 30.24 um and an east margin as wide as a gap,
the row of slices is 30.24 + 4 x 927.36 = 3,739.68 um. The channel under the
notch asks for at least 1.5 x (30.24 + 1,587.60 + 150) / 0.75 = 3,535.68 um,
so the row sets the width.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,739.68 x 2,493.12 um
   * - Notch (northeast)
     - from x = 2,243.52 um and y = 1,869.84 um, 1,496.16 x 623.28 um
   * - Slices
     - x = 30.24 + k x 927.36 um, y = 30.24 um, R0
   * - Top of the slices
     - y = 1,617.84 um
   * - Channel under the notch
     - 252.00 um high
   * - West leg above the slices
     - 2,243.52 x 875.28 um
   * - Readout buffers (1P 256x64)
     - x = 40.32 um, north R0 and south MX, pins facing across 90.72 um
   * - Master tables (1P 512x32)
     - x = 1,347.36 and 1,804.32 um, against the north edge, R0
   * - Clamp strips
     - 34.02 um (nine rows) along each slice's north edge
   * - Utilization
     - 67.1% of the core with the slices counted as macros

Grid
----

Each rail's six taps stand where the plan puts them. The west taps are the
ends of TopMetal2 straps at a sixth, a half and five sixths of the band that
the rail feeds. VDD's south taps are on a VDD strap along the south edge where
it crosses the TopMetal1 VDD strap of each gap. VDD_SW runs from each of its
south taps straight up into the lowest VDD_SW strap, and each VSS tap lands on
two of the slice's own TopMetal1 VSS straps through an array of TopVia2.

Five faults showed up while the grid was built, each fixed in the grid script:

#. With the TopMetal1 pair 3 um from the slice edges, the grid kept the gap
   straps only below y = 23.31 um and above y = 1,692.81 um and filled the gap
   with a 4 um strip. At 6 um from the edges the straps run the whole height.
#. Rows for the sample port buffers south of the slices could not be reached::

     [WARNING PDN-0178] Remaining channel (435.3600, 22.4600) - (523.2000, 38.0200) on Metal1 for nets: VDD
     [ERROR PDN-0179] Unable to repair all channels.

   The TopMetal1 straps there stop short of the slice, so the top three rows
   under the slices are left out, and a VDD and a VSS strap on TopMetal2 along
   the south edge feed the rest.
#. The slice abstract leaves TopMetal1 open around its supply pins, and the
   top's TopMetal1 straps ran right across the slices between them. A
   TopMetal1 obstruction over each slice, held only while the grid is built,
   keeps them in the gaps.
#. The grid stopped the lowest VDD_SW strap short of the VDD_SW stub, which
   then hung loose (``Cut off from the main part of net VDD_SW``). The join
   between stub and strap is drawn after the grid.
#. Pieces of the south straps were left between the VDD_SW and VSS stubs of
   each slice (``[ERROR PSM-0069] Check connectivity failed on VDD.``). The
   VSS stub now starts one spacing beside the VDD_SW stub.

After these, ``check_power_grid`` finds every shape of VDD, VDD_SW and VSS
joined, and the spacing script passes::

  TM2 SPACING PASS: 154 TopMetal2 shapes, 0 pairs closer than 5.0 um over more than 50.0 um
  TOP SUPPLY PASS: 158479 top instances on VDD and VSS, 4 slices on VDD_SW and VSS; 316970 supply pins, 0 faults

Placement and regions
---------------------

Placement met timing with room to spare, with the slices timed by their own
views::

  3_place: setup WNS 0.836 ns, TNS 0.00 ns, hold WNS -0.692 ns

The hold figure is the SRAM data inputs before the clock tree, which the tree
and hold repair cover. The trial global route after placement ended with 10
tracks over on 9 gcell edges, at the east mouth of the readout channel and
above slice 1. The channel under the notch carries the dump buses of slices 2
and 3 without overflow.

The sign-off placement check then failed twice on the regions. The first time
the regions had no type, and read back from the DEF every repair cell inside a
clamp strip counted against it::

  fail legal: check_placement: region placement (395): ANTENNA_11, g_isolation[0].u_isolation.bist_done_q$_DFF_PP0_ and 393 more

With the regions made fences in the flow, later cells kept out, but read back
from the DEF some members with bracketed names lost their group and counted as
cells outside their fence (215 of them). The fences now go after the last
legalization, ahead of the fill, and the check passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off placement
   * - regions without a type
     - 395 cells misplaced
   * - fences
     - 215 cells misplaced
   * - fences dropped before the fill
     - pass

Scan
----

The first runs left the top's chains unstitched, because the stitcher then
numbered its chains from 0 and the top's start at scan_in[16]. With its first
bit as an option, the top now stitches four chains on smp_clk and one on
reg_clk after global placement, and buffers its ports after that, so that the
scan ports get their buffers too::

  scan: chain 16 has 619 flops, ends on u_stream_formatter.queue\[3\]\[4\]$_DFFE_PP0P_
  scan: chain 20 has 79 flops, ends on u_reg_reset.second_stage$_DFF_PN0_

The scan multiplexers cost placement some slack (0.836 ns before, 0.373 ns
after). In the same round the pins on the north and west edges, which had
been placed half a track off, were put on their tracks. On a new synthesis of
the latest RTL (8,845 cells) placement met timing by 0.315 ns, and the routed
top meets setup by 1.418 ns and hold by 0.092 ns, the same with scan_en free
for the shift paths, with no router violation. The placed netlist, chains and
port buffers included, passed the equivalence check against the RTL with
scan_en and test_mode held at 0. The sign-off checks of placement, macros,
grid, routing and antennas pass on the routed layout.

Not run here: the sign-off timing, power, IR, DRC and LVS of the top.
