Slice congestion at placement
=============================

With the core sized for scan (875.04 x 1,617.84 um on the first netlist),
placement met timing by 0.741 ns, and a trial global route showed where the
slice is short of tracks::

  Metal2    84882    27891    32.86%    0 /  7 / 756
  Metal4   243791    58898    24.16%    0 /  2 / 270
  Tightest area (849.6, 446.4) (884.6, 475.2) um: 134% of what detailed routing can fill

We binned the congestion report's 270 markers by place. Two groups stood out:
the side channel beside the difference RAM (x under 200 um, y 500 to 600 um,
169 markers) and a column along the east edge of the slice from y = 200 to
1,200 um (94 markers). The picture of the placement shows the first group.
The placer fills the channel beside the coefficient and difference RAMs,
because the correction logic there talks both to the coefficient RAM's pins
and to the accumulation band. The second group has no cells under it. The
macros stop 4.8 um short of the die's east edge, and the router squeezed
south-north wires of the east half through that sliver instead of the
channel.

We tried two fixes in one run: a placement blockage over the channel beside
both macro pairs with at most 50% density, and routing obstructions on
Metal1 to Metal4 over the east sliver. The placer treated the capped channel
as nearly closed, packed the accumulation band, and scattered the adders of
the detection unit::

  3_place: setup WNS -7.200 ns, TNS -197.96 ns
  Metal2    84630    36223    42.80%    0 / 10 / 3228

The channel cap was dropped and the obstructions kept. The channel congestion
that is left sits just above what the adjusted capacity allows, and the
router finished every later run without a violation.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS at placement
     - Overflowing edges
     - Tightest area
   * - neither
     - 0.741 ns
     - 1,033
     - 134%, east sliver
   * - channel cap and obstructions
     - -7.200 ns
     - 4,839
     - 129%, channel
   * - obstructions only
     - 0.812 ns
     - 806
     - 107%, channel

The routed run of the last row reached 1.431 ns of setup slack and 0.039 ns
of hold slack in the flow's own extraction, with no router violation, at 52.0%
utilization. Its first final report showed a hold miss of 0.414 ns into the
coefficient RAM. That report had extracted the wires without reading them
back, so the timer used bare pins; the finishing script now writes the SPEF
and reads it.
