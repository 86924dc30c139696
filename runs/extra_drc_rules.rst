The kit's extra DRC rules on both levels
========================================

A release run leaves out the kit's extra DRC rules at both levels, since each
has over 10,000 cells, so release 1.0 was signed off on the main deck alone.
We ran the extra rules once, together with the main deck, on the 1.0 layouts
(``build/radiometer_slice/6_final.gds`` and
``build/radiometer_backend/6_final.gds``, with the slice's handed-over GDS in
the top). Each level has its own configuration,
``signoff/radiometer_slice_extra_rules.toml`` and
``signoff/radiometer_backend_extra_rules.toml``, which repeat the level's own
configuration with ``[decks] extra_rules = true``. Both ran as
``signoff run ... --only drc -j 4`` with their own output folders, and they
overlapped for the slice's 19 minutes. The extra rules raise the count from
590 to 862 KLayout rules and run in six parts, one core each.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - drc check
     - Wall time
     - Peak memory
   * - slice
     - PASS, 0 markers
     - 1,151 s
     - 19 min 13 s
     - 1.6 GB
   * - top
     - FAIL, Slt.c.TM2 (6 markers)
     - 4,600 s
     - 76 min 43 s
     - 4.0 GB

Peak memory is that of the largest single process. Each of the deck's own
processes reached at most 1.3 GB on the slice and 2.2 GB on the top, with up
to four running at once. On the top two parts set the time: the device and contact
rules took 2,871 s and the latch-up rules LU.c and LU.c1 took 3,320 s. The
main deck alone took 1,733 s to 1,948 s on the top in the sign-off runs.

Slice
-----

The slice passed every rule of both sets::

  PASS  drc          3 of 3 items passed, 1151 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

Top
---

The main deck passed again, and of the extra rules only Slt.c.TM2 failed. It
limits TopMetal2 to 30 um in both directions unless the metal is slotted::

  FAIL  drc          3 of 4 items passed, 4600 s
        fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1177.26, 49.12) in radiometer_backend, (2104.62, 49.12) in radiometer_backend, (3031.98, 49.12) in radiometer_backend and 3 more

Each marker covers exactly one of the six south buses of the grid, which
carry the VDD_SW and VSS taps under slices 1 to 3 into the slices' TopMetal1
pins. A bus is as tall as the strip between the south straps and the slice
band, 42.24 um (y = 28.00 um to 70.24 um), and half a slice long, 439.32 um::

  'Slt.c.TM2'  polygon: (957.6,28;957.6,70.24;1396.92,70.24;1396.92,28)
  'Slt.c.TM2'  polygon: (1402.92,28;1402.92,70.24;1842.24,70.24;1842.24,28)

.. list-table::
   :header-rows: 1

   * - Slice
     - VDD_SW bus, x (um)
     - VSS bus, x (um)
   * - 1
     - 957.60 to 1396.92
     - 1402.92 to 1842.24
   * - 2
     - 1884.96 to 2324.28
     - 2330.28 to 2769.60
   * - 3
     - 2812.32 to 3251.64
     - 3257.64 to 3696.96

Every other TopMetal2 shape is narrower. The straps are 13 um, the south
straps 8 um, and the tap stubs exactly 30 um, which the rule still allows.
No standard cell, SRAM, fill or boundary shape is involved.

The markers can be fixed at their cause, in the south buses step of the top's
grid script. Each bus becomes two bars 18.12 um tall with 6 um between them
(y = 28.00 um to 46.12 um and 52.12 um to 70.24 um), and each bar is landed
on the slice pins beneath it. The tap stub crosses both bars and joins them.
The 6 um gap keeps the 5 um that TM2.bR asks of wide lines running side by
side. Each slice pin then gets 45 TopVia2 cuts from its bus instead of 54,
and the two bars are 36.24 um tall together instead of 42.24 um. The IR run
of the top must therefore be repeated on VDD_SW and VSS. The kit's TopMetal2
slit layer (134/24) would also answer the rule, but the database has no such
layer, and the slits would be shapes of the GDS alone. Since the 1.0 flow is frozen, the
change belongs either in the ECO's script on the 1.0 database, which would
replace the six bus boxes and their cuts before the GDS is streamed again, or
in the next full release.

Release 1.1's top
-----------------

The ECO's configuration with the extra rules on
(``signoff/radiometer_backend_eco_extra_rules.toml``) ran the same way on
the ECO's top GDS before it had slits. The ECO's new cells added no marker
of either deck, and the same six remained::

  FAIL  drc          3 of 4 items passed, 4524 s
        fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1177.26, 49.12) in radiometer_backend, (2104.62, 49.12) in radiometer_backend, (3031.98, 49.12) in radiometer_backend and 3 more

The ECO must keep the TopMetal2 grid of its database, so the buses were not
split. The ECO's finishing step draws slits into the GDS on the kit's
TopMetal2 slit layer instead (runs record *Release 1.1 as an ECO on the
routed top*, *TopMetal2 slits*). On the slitted GDS both decks passed, the
slit rules (Slt.a, Slt.b, Slt.f, Slt.h4) included, in 74 minutes with at
most 4.0 GB in one process::

  PASS  drc          3 of 3 items passed, 4451 s

The main deck and LVS of the ECO's own configuration passed on the same
GDS as well.

.. list-table::
   :header-rows: 1

   * - Top GDS
     - Result
     - drc check
     - Wall time
   * - release 1.0
     - FAIL, Slt.c.TM2 (6 markers)
     - 4,600 s
     - 76 min 43 s
   * - release 1.1, before the slits
     - FAIL, Slt.c.TM2 (6 markers)
     - 4,524 s
     - 75 min 28 s
   * - release 1.1, with the slits
     - PASS
     - 4,451 s
     - 74 min 15 s

The 125 MHz grade's top
-----------------------

The grade's top draws each of the six south buses as two straps of 18.12 um,
6 um apart, on the same taps (runs record *Top of the 125 MHz grade*), so no
TopMetal2 shape is wider than 30 um and its GDS has no slits. Its own
configuration, ``signoff/radiometer_backend_125_extra_rules.toml``, ran once
with ``--only drc`` on the GDS that its whole sign-off run passed (identical
SHA-256), and passed every rule of both sets. As on release 1.1, the top
takes the slice as a black box whose own run passed::

  PASS  drc          3 of 3 items passed, 3434 s
        note: black boxes, not checked inside: radiometer_slice (passed in build/signoff/radiometer_slice_125/report.json)
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Top GDS
     - Result
     - drc check
     - Wall time
   * - 125 MHz grade, split buses
     - PASS
     - 3,434 s
     - 57 min 18 s

It ran beside the grade top's whole sign-off run. The grade's slice, which
the top takes as a black box, then ran the same way
(``signoff/radiometer_slice_125_extra_rules.toml``) on the GDS of its whole
run and passed every rule of both sets::

  PASS  drc          3 of 3 items passed, 1189 s
        note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

It took 19 minutes 51 seconds, beside a clean ``make signoff`` and a CI run.

Release 1.3
-----------

The metal-only ECO's top keeps release 1.2's TopMetal2 grid and changes only
Metal2 to Metal5. Its configuration,
``signoff/radiometer_backend_125_metal_eco_extra_rules.toml``, ran once with
``--only drc`` on the GDS that the ECO's whole run and the clean ``make
signoff`` passed (identical SHA-256, ``cbd39a29...``), with the spared
slice as a black box whose whole run ran the extra rules and passed, and it
passed every rule of both sets::

  PASS  drc          3 of 3 items passed, 3813 s
        note: black boxes, not checked inside: radiometer_slice (passed in build/signoff/radiometer_slice_125_spares/report.json)
        note: density was not checked

It took 63 minutes 37 seconds with nothing else running.

Release 2.0
-----------

Both levels of the 512-channel derivative have configurations of their own
with the extra rules, ``signoff/radiometer_slice_512_extra_rules.toml`` and
``signoff/radiometer_backend_512_extra_rules.toml``, each a copy of the
level's configuration with ``[decks] extra_rules = true``. They ran with
``--only drc -j 4`` on the final layouts of the recorded whole runs (slice
at ``b813b55``, top at ``251effa``), whose GDS files equal the digests in
``releases/layouts.sha256``. Both passed every rule of both sets::

  PASS  drc          3 of 3 items passed, 1935 s     (slice)
  PASS  drc          3 of 3 items passed, 5153 s     (top)
        note: black boxes, not checked inside: radiometer_slice (passed in build/signoff/radiometer_slice_512/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

The top's run took 86 minutes, with 3.9 GB in its largest process, beside
the slice's run and the slice's whole sign-off run. Its first attempt
stopped after 14 minutes with ``there is no file
build/signoff/radiometer_slice_512/report.json``, because the slice's whole
run had emptied that folder when it started; the second began after the
slice's run had ended. The slice's whole runs also run the extra rules,
since its configuration leaves them on, so the top's black box rests on a
slice report that includes them. The top has no TopMetal2 bus wider than
30 um without slits: its south buses are split in two, as in release 1.2,
and Slt.c.TM2 found nothing.

Not run
-------

Density rules were not checked at either level, and the SRAMs are the kit's
black boxes. The top takes the slice as a black box and cites the slice's
release run, which did not include the extra rules. This slice run covers
that gap, since it checked the same GDS (identical SHA-256).

Release 2.1
-----------

Release 2.1's slice ran the kit's extra rules in its whole run (862 rules,
no marker; run record *Slice of release 2.1*). Its top, whose whole run
leaves them out, ran them with ``--only drc`` on the released layout of
commit ``222c9bd`` through ``signoff/radiometer_backend_512_low_power_extra_rules.toml``,
a copy of its configuration with ``[decks] extra_rules = true``. It took 64
minutes at eight threads::

  PASS  drc          3 of 3 items passed, 3860 s
        note: black boxes, not checked inside: radiometer_slice (passed in build/signoff/radiometer_slice_512_low_power/report.json)
        note: density was not checked

The deck ran 862 rules and gave no marker. Nothing was added to
``signoff/pending``.
