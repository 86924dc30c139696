Hand-off views
==============

We built the hand-off views of both levels from the layouts that stood in
the build folder (slice finished with a die of 884.64 x 1,598.94 um, top of
3,739.68 x 2,493.12 um built on that slice's views), into a folder of our
own so that the views the top's flow reads stayed as they were::

  make views LEVEL=radiometer_slice VIEWS=build/handoff_dev/radiometer_slice THREADS=4
  make views LEVEL=radiometer_backend VIEWS=build/handoff_dev/radiometer_backend THREADS=4

Both ran from empty folders in 31 s, and a second call did nothing.
``make -n views`` at both levels lists no layout stage.

Cause
-----

The views target as it stood copied a top abstract that the top's finishing
stage never writes, so ``make views LEVEL=radiometer_backend`` could not
finish. Its rules also depended on the final database through the stage
chain, so a changed flow script would have rebuilt every layout stage before
a view was written. It wrote the functional constraints only, with no
driving cells, wrote no netlist with supply pins, and nothing compared the
timing views with the layout they stand for.

Fix
---

The views now hang on a stamp that hashes the final files and never on a
stage. The top's abstract is drawn from its final DEF as an L and tried in a
chip-level placement with a housekeeping stand-in in the notch. The timer
writes each mode's constraints out on the final layout, the finishing
database gives a netlist with supply pins, the UPF's names are read back
from the final layout, and ``make view_timing`` times every port flat and
through the view at each corner. From the logs::

  top_abstract: radiometer_backend 3739.68 x 2493.12 um, notch from (2243.52 1869.84), 397 signal pins on the outer edges, 397 with antenna areas, obstructions on 13 layers
  notch_placement: PASS, housekeeping_adc 1488.00 x 620.00 um at (2251.68 1873.12) lies inside the top's bounding box and overlaps none of its 451 obstructions, outline shapes and pins
  check_upf: isolation slice_outputs is enabled by u_power_sequencer.clamp_open from register u_power_sequencer.clamp_open$_DFFE_PP0P_
  pin_orders: radiometer_backend: 233 south, 158 west, 6 north, 0 east; PASS
  tap_currents: VDD_SW: taps carry 168.60 mA, power over voltage gives 168.52 mA, agrees within 2%

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``make views`` at the top
     - stops, no abstract
     - 17 views, L abstract tried with a block in the notch
   * - A changed flow script
     - rebuilds every stage first
     - no stage runs
   * - Constraints
     - ``func`` without drivers
     - every mode, budgets resolved on the layout
   * - Netlist for power-aware simulation
     - none
     - supply ports and 312,488 supply pins (top)
   * - Slice view against flat timing
     - not measured
     - within 0.7 ps at every corner
   * - Top view against flat timing
     - not measured
     - within 10 ps except ``sample{k}_valid``, 52 ps

Timing views
------------

Largest difference between the view and flat timing at the synchronous
ports, view minus flat::

  radiometer_slice slow_1p08V_125C setup: largest difference -0.7 ps at dump_data[63]
  radiometer_slice slow_1p08V_125C hold: largest difference +0.1 ps at sample_data[31]
  radiometer_backend slow_1p08V_125C setup: largest difference -52.4 ps at sample1_valid (flat 4.653 ns, view 4.601 ns)
  radiometer_backend slow_1p08V_125C hold: largest difference +48.8 ps at sample0_valid (flat -0.562 ns, view -0.514 ns)
  radiometer_backend typ_1p20V_25C hold: largest difference +50.7 ps at sample0_valid (flat -0.433 ns, view -0.383 ns)
  radiometer_backend fast_1p32V_m40C hold: largest difference +42.8 ps at sample0_valid (flat -0.313 ns, view -0.270 ns)

A third timing of the top, its netlist with the slices' Liberty views,
gave the top view's slacks at every port, so the error arises in the
slice's view in the top's context. ``sample_valid`` runs on 0.225 pF of wire
inside the slice, which its view lumps into a pin capacitance of 0.229 pF,
and ``sample_sweep`` (0.048 pF) shows 3 ps. The slice's own comparison,
with ideal input slews, does not see it. The top's ``make view_timing``
therefore fails its 25 ps tolerance and stays failing until the slice
buffers ``sample_valid`` at its pin. The hand-off notes ask the chip for
50 ps of hold margin on those four inputs. The asynchronous inputs, whose
bound is an 8 ns maximum delay that no view carries, differ by 0.2 to 2.3 ns
and are listed apart.

Not run or not final
--------------------

The views in ``build/radiometer_slice/views`` and
``build/radiometer_backend/views`` were not rebuilt here. They are made
again with the final layouts, and every figure above is to be read again
then. The tap currents come from the last sign-off IR run, on a grid that has
been reworked since. A scan of the top's GDS found no shape in the notch
except the filler cells' NWell and pSD, 0.24 um past the row ends, and the
bounding-rectangle boundary layer. No chip-level DRC, LVS or antenna check
was run on the views.

Views of the signed-off layouts
-------------------------------

We built the views again into ``build/LEVEL/views`` from the layouts that
passed sign-off at both levels (slice with 421 rows, 6 um supply pins and its
port buffers at the pins; top rebuilt on that slice). The slice's port
buffers were moved to the pins because of the 52 ps found above, and the
comparison now passes at both levels::

  top_abstract: radiometer_backend 3739.68 x 2493.12 um, notch from (2243.52 1869.84), 397 signal pins on the outer edges, 397 with antenna areas, obstructions on 13 layers
  notch_placement: PASS, housekeeping_adc 1488.00 x 620.00 um at (2251.68 1873.12) lies inside the top's bounding box and overlaps none of its 451 obstructions, outline shapes and pins
  check_upf: PASS, 2 domains and 1 isolation strategies name objects of the layout
  compare_view_timing: radiometer_slice PASS, tolerance 25 ps
  compare_view_timing: radiometer_backend slow_1p08V_125C setup: largest difference -12.9 ps at scan_out[11] (flat -1.231 ns, view -1.244 ns)
  compare_view_timing: radiometer_backend slow_1p08V_125C hold: largest difference -7.5 ps at sample2_channel[0] (flat -1.577 ns, view -1.585 ns)
  compare_view_timing: radiometer_backend PASS, tolerance 25 ps
  tap_currents: VDD_SW: taps carry 169.18 mA, power over voltage gives 169.44 mA, agrees within 2%

.. list-table::
   :header-rows: 1

   * - Largest difference, view minus flat
     - Slice, setup / hold
     - Top, setup / hold
   * - slow
     - -1.6 / +0.1 ps
     - -12.9 / -7.5 ps
   * - typical
     - -1.5 / -0.4 ps
     - -9.8 / -7.1 ps
   * - fast
     - -1.3 / +0.1 ps
     - -6.3 / -6.1 ps

A negative difference is pessimistic. ``sample{k}_valid``, which differed by
52 ps before, is now within 7 ps at every corner. No chip-level DRC, LVS or
antenna check was run on the views.
