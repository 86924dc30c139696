Top grid, first IR estimate
===========================

We estimated the static drop of the top's grid with the router's own power
grid analysis on the routed top, fed only at the eighteen taps (six a rail)
at the slow corner (1.08 V). The figures are estimates, for three reasons:
the inputs toggle at an activity of 0.5 rather than the workload's, each slice
draws its power at a single node, and that power, 68.5 mW a slice, comes from
the slice's routed netlist at the same activity. The top itself drew 53.5 mW.

The first grid had TopMetal2 straps 10 um wide at a 50 um pitch for each pair.
VDD stayed within the top's 1.0%, but VDD_SW and VSS, which carry the slices'
current, did not::

  Net              : VDD_SW
  Worstcase IR drop: 2.30e-02 V
  Percentage drop  : 2.13 %

Two changes followed. The straps became 13 um wide at a 40 um pitch, 7 um
apart, which covers 65% of TopMetal2 against its 70% density limit. Then a
TopMetal1 VDD_SW strap went up the middle of each gap, between the VDD and VSS
straps, so that the VDD_SW straps are joined at both sides of every slice and
the south taps reach them over it. A third trial moved all three VSS west taps
beside the slices, which draw five sixths of the VSS current. The worst VSS
point is in the channel above the gap between slices 1 and 2, where the clamp
enable's buffers stand, and it lost more than the slices gained, so the taps
went back.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VDD_SW
     - VSS
   * - straps 10 um at 50 um
     - 0.76%
     - 2.13%
     - 2.17%
   * - straps 13 um at 40 um
     - 0.66%
     - 1.67%
     - 1.82%
   * - and VDD_SW up the gaps
     - 0.66%
     - 1.55%
     - 1.82%
   * - and VSS west taps beside the slices
     - 0.67%
     - 1.55%
     - 2.60%

The grid of the last row but one stands. Under later layouts of the same
grid, with the scan chains stitched, the latest RTL and the capture mode in
the repairs, the figures moved between 0.48% and 0.72% on VDD and between
1.30% and 1.67% on VSS, while VDD_SW stayed at 1.55%. The worst VDD and VSS points are clusters of buffers
in the channel, and they move with the placement.

VDD_SW and VSS remain over the 1.0% that the top may take. We do not know yet
how much of that comes from the single node at which each slice draws its
power, since the drop is read at the slice's centre. Sign-off's IR check, with
the workload's power and the taps as its sources, has not been run yet.

Sign-off's IR run, and taps where the slices draw
=================================================

The sign-off's IR run of the recorded top (commit ``e89aeff``) gave VDD
0.18%, VDD_SW 1.22% and VSS 1.26% against the top's 1.0%. It feeds each rail
at its six taps and draws each slice's current at the centre of every one of
the slice's TopMetal1 pins, which it ties together. Its current file holds
every resistor of the grid, but it gives voltages only at instance pins, and
on VDD_SW those are the four slices alone. So we estimated each resistor from
the layout (sheet resistance times squares, cut resistance over the cuts) and
took every node's drop as the least sum of current times resistance over a
path from a tap, which a resistive grid gives exactly
(``scripts/ir_segments.py``). One factor on every resistor, 1.34 for
VDD_SW, brings the estimate within 1% of the IR run at all four slices; it
matches the IR run's 125 C corner against sheet resistances given at room
temperature. The worst path to slice 3 then reads::

  before, VDD_SW, from the west tap at y = 842.74 um
     6.22 mV  TopMetal2 wire 13 um wide
     4.45 mV  TopVia2 array of 6 cuts
     2.59 mV  TopMetal1 wire 2.2 um wide

So half of the drop was not on the top's straps at all. A slice pin was
2.2 um wide, which holds one column of TopVia2 cuts, so each crossing of a
TopMetal2 strap over a pin had six cuts (0.37 ohm), and the current ran along
the narrow pin to its centre. Near the west taps one crossing carried 6 mA.
On VSS the largest share, 9.8 mV of 13.6, was the top's own 8 um TopMetal1
straps in the gaps, which carried the current of the south taps, each landed
on two slice straps only, up to the slices' centres.

Three changes followed, each judged with ``signoff run ... --only ir`` on the
finished layout:

1. The VDD_SW and VSS south taps moved under the centres of slices 1 to 3,
   side by side, and each opens into a bus of TopMetal2 as tall as the strip
   between the south straps and the slice band (42 um), landed on every
   slice pin of its net beneath it (18 cuts each). The VDD_SW bus runs west
   from the centre and the VSS bus east, since neither can cross the other's
   stub, and the VDD_SW stub also climbs into the lowest VDD_SW strap.
   Nothing in the kit, the flow or the sign-off kept a tap off the sample
   pins, which are on Metal4.
2. The slice's TopMetal1 pins became 6 um wide, so that three columns of
   TopVia2 (18 cuts) fit at every crossing (``runs/slice_outline.rst``).
3. The final slice moved its port buffers to its pins, which changed nothing
   in the grid; the figures below are the whole run's on that layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VDD_SW
     - VSS
   * - recorded top, south taps at the slices' west ends
     - 0.18%
     - 1.22%
     - 1.26%
   * - 1: south taps at the centres of slices 1 to 3, with buses
     - 0.17%
     - 1.12%
     - 1.07%
   * - 2: and slice pins 6 um wide
     - 0.17%
     - 0.60%
     - 0.63%
   * - whole sign-off run on the final layouts
     - 0.17%
     - 0.60%
     - 0.63%

The buses alone did little, because the current that they bring in at the
south edge of a slice still has to run up its narrow pins to their centres;
each bus carried only 14 mA of its slice's 42 mA. With the wide pins the
worst path of VDD_SW reads 4.0 mV on TopMetal2, 1.6 mV in the crossings and
0.9 mV along the pins. The first run of trial 1 read 0.00% on VDD_SW,
because the slice's own whole run had been emptied by a run in progress; the
IR run takes a hardened block's power from its level's last whole run, so
the slice must be signed off before the top is judged.

TopMetal2 keeps 5 um or more between lines (the project's TM2.bR check passes
on 160 shapes). The buses cover two 440 um by 42 um strips under each of
slices 1 to 3, inside the 40 um strip that the south stubs used before, so
the layer's coverage stays near 65% over the slices; the density rules
themselves were not run.

The maps below show each rail's drop on the scale of the top's 1.0%
(dark blue none, red 10.8 mV or more). They are drawn from every node of the
rail, estimated as above (``make ir_maps``).

.. image:: ../doc/images/ir_top_VDD.png
.. image:: ../doc/images/ir_top_VDD_SW_before.png
.. image:: ../doc/images/ir_top_VDD_SW.png
.. image:: ../doc/images/ir_top_VSS_before.png
.. image:: ../doc/images/ir_top_VSS.png

Because the IR run ties a slice's pin centres together and the slice's own
run feeds every pin as an ideal source, differences in voltage between one
slice's pins are counted at neither level. On the final grid the estimated VDD_SW
drop over slice 3 runs from 0.25 mV beside its south tap to 6.73 mV, which
is 0.27 mV above the 6.46 mV that the IR run gives the slice. Taking that
worst point instead, the top's share would read 0.62%, and both levels
together 0.86% at 1.25 times peak, still well inside the limits.

The estimate ignores the resistors it cannot place in a drawn shape (on VSS
the Metal1 pins of the top's cells, 14% of the resistors), which is why its
fitted factor on VSS is 1.7 rather than 1.3; its shares by segment are
therefore rougher on VSS than on VDD_SW.
