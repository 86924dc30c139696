Repairs of the held request and the table reset
===============================================

Two faults of the top's resets remained after the repairs of the drain, the
collector, commands and the register port, in the shared RTL and so in every
line. A request that the host held through ``reg_rst_n`` was taken once the
reset released, and its acknowledge answered the host's next request. And
``smp_rst_n`` still cleared, at any instant, the registers from which the
master table's access is formed, so the macro input registers could take a
partly cleared address or data word at the next edge. The repairs went into
the shared RTL (commit ``16ac6a6``), every line's patch was regenerated, and
every top was laid out again. No slice RTL changed.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Repair
   * - A request held through ``reg_rst_n`` is taken after the release
     - ``request_taken`` needed only an idle port
     - Two flops without a reset record whether ``reg_req`` was low at a
       ``reg_clk`` edge during or after the reset. A held request waits for
       that, and a request with other lines than those held at the reset
       is taken as new
   * - ``smp_rst_n`` can clear an access's address or data between clock
       edges
     - The requesters, the access's address and data, and the read capture
       that a write merges were cleared by the reset at once
     - They take ``table_rst_n``, a one-flop copy of the reset that asserts
       just after an edge (the reset pin while scan shifts), which also
       clears the macro enables in place of the two-flop copy

The table reset covers the adaptation engine's three stages, the stream's
last read stage and packet slice, the register port's access, the
``TABLE_ADDRESS`` register, the BIST running flag, the reload, the register
busy flag, the last access stage and the read capture with its gates'
enables, and from release 1.1 a copy of the clamp register that the reload's
grant reads. ``TABLE_ADDRESS`` and the BIST running flag left their gated
clocks, whose gates the other reset opens at once. With one flop the access
registered at the first edge after the assertion is dropped whole with the
enables, and the one registered before it is made; a second flop would let
one more access through, formed from registers that the reset had already
cleared.

The first port repair waited for ``reg_req`` low in every case. The locked
bench's ``reset_sweep`` run holds a write through ``reg_rst_n`` and raises
the next request, a read of ``INTEGRATION``, at the release without a low
cycle, so that version stalled it (``no reg_ack for read of address 0x03``,
all 20 offsets on release 1.0). A first version of the record flag also took
the lines at the reset's last edge, which the synchronizer puts after the
release, where they are already the next request's. The copy now follows the
lines only while the flag is set, so it holds those of the request that the
reset cut.

Tests before and after
----------------------

The hazard bench (test plan, *Hazard bench*) gained the run
``port_reset_held``, written from the specification by a writer other than
the RTL's: twelve tries, ``reg_req`` held for 1 to 6 edges after the release.
On the RTL of ``36825d3`` it failed on both line types from three held edges
on, the same on release 1.1 and release 2.0::

  ERROR 7647.1 ns: reg_req held 3 edges after reg_rst_n of 640 ns asserted 37.5 ns into the write: TABLE_ADDRESS reads 0x28e, expected 0x0e4 (held write 0x28e, before it 0x35d)
  ERROR 12767.1 ns: reg_req held 5 edges after reg_rst_n of 380 ns asserted 16.5 ns into the write: reg_ack high by rising edge 6 after the release, before the next request
  RUN port_reset_held: 10 errors, 2094 smp_clk cycles, 18207 ns

After the repair all five runs pass on the RTL of every line.

The table fault shows in no simulation, so the own check ``reset_domains``
now follows each register at a macro pin back through logic and through the
enables of its clock gates, and fails where a register found there, or at
the enables of its own clock gates, has a reset that can change between
clock edges. On the final netlists of ``36825d3`` it failed on every line:

.. list-table::
   :header-rows: 1

   * - Top
     - Registers in the input cones
     - Faults
   * - 1.0, 1.1, 1.2, 1.3
     - 173 to 174
     - 188 to 189
   * - 2.0, 2.1
     - 178
     - 193

The faults name the adaptation stages, the table's capture, reload, busy
and last stage, the port's access, ``TABLE_ADDRESS``, the stream's tag and
packet slice, the BIST running flag and, from release 1.1, the clamp
register; the capture gates' enables took ``!rst_n`` straight from the reset
synchronizer. On every line's repaired netlist it finds none. The own case
``table_cone.v`` (a requester with the reset behind the address register, and
the reset at a capture gate) fails as it must with two faults.

The locked benches of every line pass on the repaired RTL.

Layouts
-------

Every top was built again by its own flow from the repaired sources. The
scripts of two ECOs needed changes for the new netlists. Release 1.3's
metal-only ECO expected an AO21 at both ID bits of the port's read data;
synthesis now builds bit 0 as an O21AI, whose term is inverted, so the edit
takes either form, with the cluster's tie-high on bit 0's multiplexer and a
spare inverter on bit 1's. One more spare multiplexer (``spare_05_mux2_1_0``)
had no router access once every other wire was held, and is left free.
Release 1.1's ECO removes 125 of the new 1.0 cells.

Slice 0's scan-out clamps came out at the end of long repair chains on the
clamp enable in two tops. Release 2.0's top missed their output budget at
sign-off::

  u_power_sequencer.clamp_open$_DFFE_PN0P_ -> scan_out[3] -0.1269
  u_power_sequencer.clamp_open$_DFFE_PN0P_ -> scan_out[1] -0.1060

and release 1.1's flat timing missed it by 0.168 ns at ``scan_out[3]``
(fourteen and eight cells down the chains). Procedures shared by a new
routed stage of the 2.0 top (``flow/radiometer_backend/clamp_rewire.tcl``)
and release 1.1's ECO move the enables of scan-out clamps with less than a
margin of the top's own slack behind a buffer of their own, near the clamp
register: 0.2 ns in release 2.0 and 0.5 ns in release 1.1, where flat timing
read these ports 0.24 ns worse. Each moved slice 0's four clamps. The 1.0 top
itself keeps more than 1 ns there.

Release 2.1's hold ECO named the registers at the ends of two scan inputs,
and the new layout's chains begin elsewhere: flat timing missed hold by
0.078 ns at ``scan_in[18]`` into ``switching_pairs[9]``, and once that was
padded by 0.008 ns at ``scan_in[17]`` into ``buffer1_data[39]``. The stage
now names the scan inputs and finds the register that each reaches first.

Whether the 125 MHz top's reset rewire stage is still needed on its new
layout was not tried: the stage runs as before, and the top's worst
scan-capture check is no longer the thin one.

Sign-off
--------

Whole runs with ``--record`` on the layouts of ``79ec3a6``, one at a time at
seven threads. Every run passed. The slices did not change, and their
layouts equal their digests.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup / hold (ns)
     - Power (mW)
     - Mutants, all / control
     - Top IR, ``VDD_SW`` / ``VSS``
     - Wall time
   * - ``radiometer_backend_eco`` (1.1)
     - +0.469 / +0.070
     - 207.16
     - 26 of 30 / 17 of 20
     - 0.60% / 0.63%
     - 16 min
   * - ``radiometer_backend_125`` (1.2)
     - +0.585 / +0.074
     - 224.09
     - 26 of 30 / 17 of 20
     - 0.65% / 0.68%
     - 17 min
   * - ``radiometer_backend_125_spares`` (1.3, spared top)
     - +0.528 / +0.072
     - 225.38
     - 26 of 30 / 17 of 20
     - 0.65% / 0.69%
     - 17 min
   * - ``radiometer_backend_125_metal_eco`` (1.3)
     - +0.526 / +0.072
     - 225.38
     - 26 of 30 / 17 of 20
     - 0.65% / 0.69%
     - 17 min
   * - ``radiometer_backend_512`` (2.0)
     - +0.278 / +0.029
     - 237.05
     - 27 of 30 / 17 of 20
     - 0.72% / 0.74%
     - 18 min
   * - ``radiometer_backend_512_low_power`` (2.1)
     - +0.304 / +0.081
     - 231.33
     - 26 of 30 / 16 of 20
     - 0.70% / 0.72%
     - 21 min

Release 1.1's ECO adds 917 cells and removes 129, moves none
and reroutes 1,670 nets (goals 1,000, 150, 0 and 2,000). Release 1.3's
ECO takes 11 spare cells, adds, removes, moves and resizes nothing and
routes 30 nets (goal 50). Release 2.1's top stays within its power goal of
231.9 mW. The largest process took 7.1 GB.

Runs that are not figures of the release:

- release 1.1: a first run, stopped after 17 minutes when flat timing
  failed, and a run on the ECO that moved slice 0's clamps only (+0.027 /
  +0.070 ns, PASS, flat setup -0.215 ns);
- release 1.3 and its spared top: a run of release 1.3 on the spared top
  before its clamp rewire (PASS), and a spared-top run that failed ``lvs``
  because the layout was rewritten while it ran;
- release 2.1: a run with the hold cells at the old registers (+0.304 /
  +0.026 ns, PASS, flat hold -0.078 ns), a run stopped after five minutes so
  that only one whole run went at a time, and a run with one of the two
  cells moved (+0.304 / +0.081 ns, PASS, flat hold -0.008 ns).

The measurement configurations over a whole integration, the kit's extra
DRC rules and the mutants of the own bench alone were not run on these
layouts.

The verdict lines of the runs that count::

  SIGNOFF PASS radiometer_backend_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS radiometer_backend_125: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS radiometer_backend_125_metal_eco: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS radiometer_backend_125_spares: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS radiometer_backend_512: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS radiometer_backend_512_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.1's ECO goals in its run: ``cells_added 917 (at most 1000)``,
``cells_removed 129 (at most 150)``, ``cells_moved 0 (at most 0)``,
``nets_rerouted 1670 (at most 2000)``. The flat timing misses that moved the
clamps and the hold cells, from the own checks before each fix::

  flat_timing slow func: FAIL, setup -0.215 ns (across a slice boundary 0.695 ns), hold 0.266 ns (across a slice boundary 0.416 ns)
  flat_timing slow func: FAIL, setup -0.025 ns (across a slice boundary 0.113 ns), hold 0.171 ns (across a slice boundary 0.312 ns)
  flat_timing fast func: FAIL, setup 2.484 ns (across a slice boundary 2.484 ns), hold -0.078 ns (across a slice boundary 0.070 ns)
  flat_timing fast func: FAIL, setup 2.484 ns (across a slice boundary 2.484 ns), hold -0.008 ns (across a slice boundary 0.070 ns)

The layout pictures of the five tops were made again on these layouts
(``doc/images``, release 2.0's in the README).

Own checks
----------

Each line's own checks ran on its final layouts. Flat timing across the
hierarchy, worst over both corners and four modes:

.. list-table::
   :header-rows: 1

   * - Line
     - Flat setup / hold (ns)
     - IR, both levels at 1.25 times peak
     - Timing views against flat
   * - 1.1
     - +0.205 / +0.066
     - ``VDD_SW`` 0.83%, ``VSS`` 0.87%
     - 16.6 ps
   * - 1.2
     - +0.086 / +0.052
     - ``VDD_SW`` 0.92%, ``VSS`` 0.93%
     - 9.1 ps
   * - 1.3
     - +0.109 / +0.015
     - ``VDD_SW`` 0.92%, ``VSS`` 0.94%
     - 9.7 ps
   * - 2.0
     - +0.006 / +0.029
     - ``VDD_SW`` 0.99%, ``VSS`` 0.99%
     - 13.2 ps
   * - 2.1
     - +0.023 / +0.047
     - ``VDD_SW`` 0.96%, ``VSS`` 0.98%
     - 29.7 ps, over the 25 ps allowed

Every other own check of every line passed: clamps, reset domains,
TopMetal2 and top supply, four-state reset, BIST fault, scan shift, fault
runs and hazard runs on the RTL and on the final netlists, power cycles,
fault counters, views, abstracts and IR maps. Release 2.1's timing views
differ from flat timing by 29.7 ps at ``scan_out[15]`` (slow setup), over
the 25 ps allowed, as on the earlier layouts (``signoff/pending``). The own
cases passed 42 of 42, the new ``table_cone.v`` among them. CI on a clean
clone of ``79ec3a6`` with an empty HOME passed all 72 checks in 16 minutes.
