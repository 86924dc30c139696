Metal-only ECO of release 1.3
=============================

Release 1.3's change is made on the routed spared top with its base layers
kept (runs record *Top of release 1.3 with spare cells*): the clamp
register's reset takes ``test_mode ? power_good : rst_n``, and ``ID`` reads
``0x5244_4232``. The patched RTL is synthesized with the grade's settings as
the reference that the sign-off's equivalence check proves the ECO's netlist
against; the layout itself is changed only by the four scripted steps of the
physical plan (*Release 1.3: spare cells and a metal-only ECO*), on the
spared slice's views.

Spares and nets
---------------

The first step takes the nearest free spare of each kind. Ten cells of four
clusters are used, and 28 nets change, 10 of them new::

  metal_eco: clamp reset through spare_12_mux2_1_0: A0 net6104, A1 net3640, S net6378
  metal_eco: 10 spare cells, 28 changed nets

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Use
   * - ``spare_12_mux2_1_0``
     - 1,802.4, 1,769.0
     - clamp register's reset: A0 the old reset (``net6104``), A1
       ``power_good`` after its port buffer (``net3640``), S ``test_mode``
       from the buffer nearest the register (``net6378``)
   * - ``spare_19_nor2_1_0``, ``_1``, ``spare_07_nor2_1_0``, ``_1``
     - 995.5 to 1,146.7, 2,048.8 to 2,067.7
     - address bits 0 and 1, 2 and 3, 4 and 5, 6 and 7 all low
   * - ``spare_19_nand2_1_0``, ``_1``
     - 991.7, 2,048.8
     - either half of the address not all low
   * - ``spare_05_nor2_1_0``
     - 1,144.8, 2,056.3
     - the whole address zero
   * - ``spare_19_mux2_1_0``, ``spare_07_mux2_1_0``
     - 1,002.2 and 1,151.5, 2,048.8 and 2,067.7
     - the read term of acknowledge bits 0 and 1: at address 0, the
       cluster's tie-low for bit 0 and bit 0's old term for bit 1

The changed nets are the 10 outputs of the spares (``eco_*``), the two read
terms that moved to the multiplexers (``_03845_``, ``_03873_``), the eight
access address bits and the three nets that feed the reset multiplexer,
which each gain a pin, and five tie nets of the clusters, which lose pins.

Route
-----

Every other net is held as special wiring during the ECO's route, so the
router can only route the changed nets. The 18 changed nets that had wire
lose it, and the new ones have none::

  hold_nets: 15094 nets held with 319184 shapes, 24113 patches read, 18 changed nets cleared for routing
  splice_nets: 28 nets taken from the route, 0 of them without wire

The route uses Metal2 to Metal5 only, leaves TopMetal1 and TopMetal2 as
they were, and needs no antenna bridge and no diode:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire of the changed nets (um)
   * - Metal2
     - 451
   * - Metal3
     - 1,726
   * - Metal4
     - 1,538
   * - Metal5
     - 3,445

The longest are ``power_good`` (1,351 um, from its port buffer in the north
of the west leg to the multiplexer beside the clamp register) and
``test_mode`` (1,227 um). The whole ECO, from the routed spared top to the
final database and GDS, takes about a minute and a half.

Two trials came before:

Router alone
  With every other net marked ``dont_touch`` and the router run on the
  edited database, 60 nets differed from the spared top's final DEF, 29 of
  them nets that the ECO does not change, among them the clock leaf net
  ``clknet_leaf_6_smp_clk``, whose TopMetal1 segment the router split and
  led down to Metal4 around a new wire. The router loads routed wires but
  may move them to make way, and ``dont_touch`` does not stop it.

Held nets without patches
  The first held-net route left three violations in the spliced layout, two
  of them shorts between new wires and held nets, which the router's
  ``-check_only`` pass showed (the base layout has none). The held nets had
  lost their metal patches (``RECT`` in the DEF), which the path iterator
  does not return; ``hold_nets.py`` now reads them from the DEF, and the
  spliced layout checks clean.

Fanout
  The first whole sign-off run of the ECO failed the fanout limit on one
  pin: the decode of update and not write, taken from the write register,
  gave that register's output nine loads against eight. Bit 1 now takes bit
  0's old read term, which at address 0 equals update and not write because
  the old ``ID`` reads 1 in bit 0. This saved a NOR2 and a net, and the
  equivalence check proves it. That run was stopped after its electrical
  check failed, and the layout was remade.

Paths through the change
------------------------

Worst slack of the paths through each changed net on the final layout, by
the flow's extraction (``make metal_eco_report``), slow corner for setup and
fast for hold, functional mode:

.. list-table::
   :header-rows: 1

   * - Nets
     - Setup (ns)
     - Hold (ns)
   * - The read terms and multiplexer outputs of ``ID`` bits 0 and 1
     - +1.486 to +1.775
     - +0.548 to +0.570
   * - The address decode (7 nets)
     - +4.338 to +4.880
     - +0.703 to +0.812
   * - The access address bits (8 nets), whose other loads are unchanged
     - +1.486 to +2.114
     - +0.253 to +0.295
   * - The clamp register's new reset net and the old reset
     - +3.517
     - +1.412
   * - ``power_good`` to the clamp register's reset, capture mode, against
       its 8.0 ns bound
     - +6.333
     - no hold relation

With ``test_mode`` low the reset multiplexer passes the old reset, which
keeps its recovery slack; ``test_mode`` itself is held by case analysis in
the functional mode, so no path runs through it there.

Sign-off
--------

The whole run, with ``--record``, on the layout of commit ``8018ab7`` over
the spared slice's run, took 32 minutes::

  PASS  frozen       8 of 8 items passed, 225 s
  PASS  electrical   37 of 37 items passed, 461 s
  PASS  slack        93 of 93 items passed, 552 s
  PASS  antenna      1 of 1 items passed, 556 s
  PASS  lvs          12 of 12 items passed, 1611 s
  PASS  mutants      2 of 2 items passed, 1773 s
  PASS  drc          3 of 3 items passed, 1938 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS radiometer_backend_125_metal_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Spared top
     - ECO
   * - Frozen: ports, pins, pin order, outline, base layers, clock tree,
       TopMetal2, TopVia2
     - (the start)
     - 0 changes each
   * - Cells added, removed, moved, resized (goal 0 each)
     - (the start)
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 50)
     - (the start)
     - 28
   * - Setup slack, worst mode and corner
     - 0.248 ns
     - 0.246 ns (capture reset to slice 3's isolation registers)
   * - Setup slack, functional mode
     - 0.518 ns
     - 0.520 ns
   * - Hold slack, worst mode and corner
     - 0.090 ns
     - 0.090 ns
   * - Power in the workload window
     - 225.4 mW
     - 225.4 mW
   * - Static IR drop at peak, VDD, VDD_SW, VSS
     - 0.19%, 0.65%, 0.69%
     - 0.19%, 0.65%, 0.69%
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Line and branch coverage
     - 99.3%, 98.0%
     - 99.3%, 98.0%
   * - Crossing check items, crossings found
     - 13, 2,736
     - 14 (the clamp clear's entry for ``shift`` and ``capture`` is new), 2,737

The mutants are drawn from the ECO's sources, so the draw differs from the
spared top's. Its four survivors are the four of release 1.0's draw, which
the test plan explains (*Misses and weaknesses*), and its control survivors
are release 1.1's.

Earlier releases rebuilt
------------------------

Release 1.3 reaches the shared layout scripts through settings whose
defaults leave them as they were: ``place_scripts`` (the placement stage's
added scripts, none by default) and ``setup_repair_options`` (empty by
default) in the stage scripts, and the spare settings files, which only the
spared levels read. With those changes in the scripts, ``make`` rebuilt the
1.0 slice, the 1.0 top, the 1.1 ECO and both levels of release 1.2, and
``sha256sum -c`` against the final DEFs of the released layouts gave::

  build/radiometer_slice/6_final.def: OK
  build/radiometer_backend/6_final.def: OK
  build/radiometer_backend_eco/6_final.def: OK
  build/radiometer_slice_125/6_final.def: OK
  build/radiometer_backend_125/6_final.def: OK

Every stage whose scripts changed ran again (placement at both levels, the
clock tree, routing and finishing at the top) and gave the same result. The clean ``make signoff`` repeats
this from scratch for all eight layouts (runs record *make signoff from a
clean checkout*).
