Top of release 2.1
==================

Release 2.1's top was laid out from the RTL of commit ``4643241`` on release
2.1's slice views (run record *Slice of release 2.1*), with 2x leaves in its
clock tree and a slice clock lead of 1.875 ns (physical plan, *Release 2.1:
power recovery*). Its outline, pins, taps, macros and spare clusters are
release 2.0's: the abstract compares equal but for antenna figures (404
pins), and the spare list has 27 clusters of 378 cells (at least 24).

First whole run: with power recovery
------------------------------------

The first layout (commit ``ba16115``) passed its routed top through the
power recovery stage, which sized 866 cells down. A whole run with
``--record``, at four threads beside the clean ``make signoff``, took 53
minutes and passed::

  figures: ... power_mw=231.35 period_ns=8.695 setup_slack_ns=0.30458 hold_slack_ns=0.051365 ...
  SIGNOFF PASS radiometer_backend_512_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

On the same routed top without that stage, the sign-off's power was
231.366 mW in the peak window and 216.264 mW over an integration, against
231.350 and 216.249 mW with it. The stage saved 0.016 mW, spent 0.32 ns of
the capture recovery slack, and was left out of the top (commit
``a419afc``). Its figures stand in ``runs/signoff.csv`` no longer.

Second whole run: without power recovery
----------------------------------------

The layout without power recovery equals the trial of that comparison byte
for byte. Its whole run with ``--record`` took 47 minutes at four threads
beside the last runs of the clean ``make signoff``, its largest process
5.6 GB, and passed (setup +0.622 ns, hold +0.051 ns, 231.366 mW, mutants 26
of 30 and 16 of 20). Two own checks then failed on it. Flat timing across
the hierarchy missed hold at the fast corner in every mode::

  flat_timing fast func: FAIL, setup 2.430 ns (across a slice boundary 2.430 ns), hold -0.024 ns (across a slice boundary 0.042 ns)

  Startpoint: scan_in[17] (input port clocked by smp_clk)
  Endpoint: u_readout_buffer.write_data1[40]$_DFFE_PN0P_
     0.001    1.233 ^ u_slice0/u_correction.gain[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.031    1.362 v u_readout_buffer.write_data1[40]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
     0.107    1.228 ^ u_readout_buffer.u_write_gate1.u_cell/GCLK (sg13g2_slgcp_1)
     0.002    1.447 ^ u_readout_buffer.write_data1[40]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
            -0.024   slack (VIOLATED)

Flat, the slices' registers outnumber the top's, and the ports' reference
register falls on a slice flop at 1.233 ns, while the readout buffer's write
data now sits behind release 2.1's clock gate at 1.447 ns. In the top's own
run, whose reference is the top's register mean, the same path kept
+0.051 ns. It was the only end under +0.02 ns. The timing views differed
from flat timing by 30.3 ps at ``scan_out[11]`` (slow setup), over the 25 ps
that the check allows (below).

Third whole run: the released layout
------------------------------------

A scripted hold ECO stage on the routed top (``low_power/flow/hold_eco.tcl``,
commit ``222c9bd``) puts one ``sg13g2_dlygate4sd1_1`` ahead of that scan
input, routes the changed nets again (no router violation) and puts the
fillers back; the finish reads its database. Flat timing at the fast corner,
on a ``--only slack`` run of the new layout, then gave hold +0.036 ns. The
whole run with ``--record`` took 25 minutes at twelve threads, its largest
process 6.3 GB::

  figures: bench_stream_msps=230.02 ... cell_area_um2=2.8618e+05 wire_length_um=2.1678e+06 power_mw=231.37 period_ns=8.695 setup_slack_ns=0.62247 hold_slack_ns=0.069229 ...
  SIGNOFF PASS radiometer_backend_512_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
     - Target
   * - Power, peak window at the slow corner, slices at 51.488 mW
     - 231.366 mW (clock 3.022, flops 6.942, other logic 1.883, macros and
       slices 219.518)
     - 237.247 mW
     - goal at most 231.9 mW (physical plan, *Power goals*)
   * - Power over one integration, slices at 50.710 mW (measurement, not
       sign-off)
     - 216.265 mW (clock 2.558, flops 5.093, other logic 1.222)
     - 224.866 mW
     -
   * - Setup, every mode and corner
     - +0.622 ns, capture mode: ``smp_rst_n`` to slice 3's isolation
       gate; functional +0.844 ns (master table read)
     - +0.370 ns
     - no negative slack, 0.26 ns uncertainty (``smp_clk``)
   * - Hold
     - +0.069 ns at the fast corner, ``write_data0[39]`` into buffer 0's
       data pin
     - +0.041 ns
     - no negative slack, 0.05 ns uncertainty
   * - Static IR drop
     - ``VDD`` 0.165%, ``VDD_SW`` 0.703%, ``VSS`` 0.723%
     - 0.18%, 0.72%, 0.74%
     - 1.0% (the top's share)
   * - Clock slew at the registers, typical corner; port skew
     - 91 ps; 0.182 ns (``smp_clk``)
     -
     - at most 150 ps; 0.5 ns
   * - Macro clock pins, slow corner (own check)
     - 0.047 ns
     - 0.049 ns
     - at most 0.107 ns
   * - Mutants caught, all and control
     - 27 of 30 (90%), 16 of 20 (80%)
     - 27 of 30, 17 of 20
     - 85%, 70%
   * - Coverage, lines and branches
     - 99.1% (1,266 of 1,277), 97.9% (559 of 571)
     - 99.1%, 97.8%
     - 90%
   * - Die and utilization
     - 12,427,780 um\ :sup:`2`, 70.5%, cells 286,183 um\ :sup:`2`
     - 12,427,780 um\ :sup:`2`, 70.5%, 288,285 um\ :sup:`2`
     - outline goal at most 12,460,000 um\ :sup:`2`
   * - DRC, LVS, routing
     - no marker in 590 rules (the kit's extra rules left out, as in
       release 2.0's run); LVS with the slices and SRAMs as black boxes; 0
       router violations, opens or shorts
     - the same
     - no marker

The slice view gives 1.824 ns of insertion delay at the slow corner (release
2.0's: 1.889 ns). The top's tree put its registers at 3.476 ns on the tree's
estimate and brought the slice pins to 1.57 to 1.60 ns with one or two
buffers each (lead 1.875 ns).

The survivors are release 2.0's (slice 3's ``bist_done``, an isolation
register's ``dump_valid`` reset, ``clamp_open`` in the coefficient write,
the time-out guard, slice 1's BIST hold flag, the table's ``send`` bit) and
the trailer's load condition ``state == WAIT_PART1`` stuck at 1, new in
release 2.1 (test plan, *Misses and weaknesses of release 2.1*). Mutants 21
and 26 were set aside by the command's rule for RAM pins while idle, and
two were proved equivalent, the collector's stage 0 ``part_q`` among them,
which the second run had left as a survivor.
Density was not checked. The kit's extra rules, left out of the whole run,
passed on this layout in a run of their own (run record *The kit's extra
DRC rules on both levels*, *Release 2.1*).

Watched reads
-------------

``make CHANNELS=512 LOW_POWER=1 LEVEL=<level> watched_paths`` at each stage,
worst read of each watched macro:

.. list-table::
   :header-rows: 1

   * - Read
     - Placement
     - Clock tree
     - Global route
     - Final
   * - Slice, cross RAM
     - +0.740
     - +0.572
     - +0.573
     - +0.602
   * - Top, master table (worst of two)
     - +0.379
     - +0.876
     - +0.916
     - +0.871

Own checks
----------

``make low_power_checks`` on the released layout passed 16 of its 17 checks
and failed the timing views::

  CLAMPS PASS   (114 x 4 = 456 clamps, list from release 2.1's slice abstract)
  macro clock slew: 8 pins, worst 0.047 ns, limit 0.107 ns, PASS
  TM2 SPACING PASS: 186 TopMetal2 shapes, 0 pairs closer than 5.0 um over more than 50.0 um
  XCHECK PASS   (RTL, and the final netlists of both levels)
  power_cycle: PASS   (without and with a fault, final netlists)
  flat_timing slow func: PASS, setup 0.038 ns (across a slice boundary 0.038 ns), hold 0.164 ns (across a slice boundary 0.164 ns)
  flat_timing fast func: PASS, setup 2.430 ns (across a slice boundary 2.430 ns), hold 0.036 ns (across a slice boundary 0.042 ns)
  at 1.25 times peak   VDD_SW               0.962%  2.00%
  at 1.25 times peak   VSS                  0.984%  2.00%
  compare_abstracts: PASS, SIZE 4317.6 BY 2878.4, 404 pins, 0 differing lines besides antenna figures
  compare_view_timing: radiometer_backend slow_1p08V_125C setup: largest difference -30.3 ps at scan_out[11] (flat -2.315 ns, view -2.345 ns)
  compare_view_timing: radiometer_backend FAIL, tolerance 25 ps

The BIST fault, scan shift, fault runs on the RTL and on the final netlists,
fault counters, test-mode clamp clear and the views with the spare list (27
clusters) passed as well. The four-state reset on the final netlists starts
from unknown registers in both levels (design review, P1), and so does the
power cycle.

Every ``scan_out`` port that passes a slice reads 26 to 30 ps less slack in
the top's timing view than flat at the slow corner (release 2.0: 13 to
14 ps), so the view is pessimistic there and over the check's 25 ps; the
other ports stay within 18 ps. Timing the top's netlist with the slices'
Liberty views in place of their netlists splits the 30.3 ps at
``scan_out[11]``: flat -2.315 ns, with the slice views -2.336 ns, with the
top's own view -2.345 ns. So 21.7 ps come from the slice's view of
``scan_out[3]`` under the top's load and 8.6 ps from the top's own view
(release 2.0: 3.6 and 10.5 ps). Release 2.1's slice drives that port from a
chain end far from the pin, ``u_sequencer.beat_data[29]``, over 0.2 pF and
0.13 pF of wire through two 2x buffers and a 1x port buffer, with edges of
0.63 and 0.42 ns on the way; we take it that its view follows those slow
edges less well under the top's load than at the 20 fF of the slice's own
view check, which stays within 4.6 ps. A stronger
scan-out path in the slice would need both levels laid out and signed off
again, and was not tried. The flat setup,
+0.038 ns on the path from slice 2's ``scan_out[3]`` through its clamp to
the top's ``scan_out[11]``, is thinner than release 2.0's +0.091 ns.
