Slice core size from the first synthesis
========================================

The first synthesis of the slice gave 13,700 cells and 228,940 um\ :sup:`2`
of standard cells besides the four macros (439,450 um\ :sup:`2`). We sized
the core as planned, for 52% utilization with the cell area raised by 20% for
scan, the clock tree and repair. With the 172 um side channel the core was
875.04 x 1,572.48 um.

Global placement met timing with room to spare, but the core was already too
full before the clock tree::

  3_place: setup WNS 0.861 ns, TNS 0.00 ns, hold WNS -0.119 ns; core 1375983 um2,
  16384 cells 285723 um2, macros 439450 um2, utilization 52.7%

The cause is the scan flops. Every flop of the kit has a reset pin, and its
scan twin is 3.84 um wider (``sg13g2_dfrbpq_1`` 49.0 um\ :sup:`2`,
``sg13g2_sdfrbpq_1`` 63.5 um\ :sup:`2`). The 2,483 flops are half of the cell
area here, so the swap alone added 36,000 um\ :sup:`2`, or 16%, where the plan
had allowed a few percent. Repair at placement, the tie cells and the tree
then added another 12%.

The floorplan now sizes the core from the netlist it reads: the synthesized
cells with every flop counted as its scan twin, plus 12% for the tree, the
tie cells and repair, over 52%. The width stays the widest macro plus the
channel, so only the height follows the RTL. On the next netlist
(12,724 cells) this gave a core of 875.04 x 1,576.26 um and 52.0% after
routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned allowance
     - Sized for scan
   * - Core height
     - 1,572.48 um
     - 1,576.26 um (on the later netlist)
   * - Utilization after placement
     - 52.7%
     - 51.4%
   * - Utilization after routing
     - not routed
     - 52.1%

The floorplan's own estimate of the routed area stays an estimate. If the
RTL grows, the slice grows with it by whole rows, and the top must read the
new abstract.
