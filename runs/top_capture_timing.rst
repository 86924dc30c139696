Top timing in scan capture
==========================

The first sign-off timing of the routed top passed the functional, off and
shift modes and failed scan capture::

  fail recovery/capture/slow_1p08V_125C: -1.9698 ns (at least 0), smp_rst_n to g_isolation[3].u_isolation.dump_data_q[38]$_DFF_PP0_/RESET_B; 1038 of 2559 endpoints miss, by 688.7 ns in all
  fail setup/capture/slow_1p08V_125C: -2.4313 ns (at least 0), smp_rst_n to g_isolation[2].u_isolation.u_dump_gate.u_cell/GATE; 12 of 6294 endpoints miss, by 15.44 ns in all
  fail removal/capture/fast_1p32V_m40C: -0.045789 ns (at least 0), smp_rst_n to u_smp_reset.first_stage$_DFF_PN0_/RESET_B; 1 of 2559 endpoints miss, by 0.04579 ns in all

In test mode the reset synchronizers are bypassed, so smp_rst_n drives every
reset pin, and through the dump gates' enables the clock gates too, straight
from its pin on the west edge. Its input delay is half a period, and the far
end is the clamp strip of slice 3, 3.7 mm away. The functional mode never
times this path, because there the synchronizer's second stage drives the
tree, and the flow repaired the functional mode alone. The reset tree was
therefore buffered for slew and load only.

From the clock tree on, the stages now time a capture mode beside the
functional one, from the capture constraints, with its own slow and fast
scenes, and every repair looks at both. Clock tree, repair and routing took
under a minute longer, and the top grew by about 600 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup
     - Sign-off hold
     - Cell area
   * - functional mode repaired
     - -2.431 ns (capture)
     - -0.046 ns (capture)
     - 257,088 um\ :sup:`2`
   * - functional and capture modes repaired
     - 0.047 ns
     - 0.026 ns
     - 266,704 um\ :sup:`2`

With both modes repaired, sign-off's slack, electrical and clock checks pass
at every corner in every mode, and its placement, macro, grid, routing and
antenna checks pass on the same layout. The setup margin at sign-off is thin:
the flow's own extraction reads 0.304 ns where sign-off reads 0.047 ns.

The slice's timing views were written again after this run, and the whole
top was rerun on them. Its tree then spans 0.98 to 2.47 ns, and one capture
path misses again, on two endpoints::

  fail recovery/capture/slow_1p08V_125C: -0.4976 ns (at least 0), smp_rst_n to u_register_port.u_acknowledge_sync.first_stage$_DFF_PN0_/RESET_B; 2 of 2559 endpoints miss, by 0.9949 ns in all

The path is a crossing from smp_clk to reg_clk, bounded by the 8 ns
``set_max_delay -ignore_clock_latency`` of the capture constraints. Its start
is the smp_rst_n port, whose input delay of 4.35 ns counts from the mean
arrival of smp_clk at the registers, 2.43 ns in this tree. The bound ignores
the latency of the clocks but not that reference, so the wire and cells get
1.0 ns, and the route to the synchronizer takes 1.34 ns. The repairs could
not close it. It is open: either the crossing bound for that port or the
reset path of the register port's synchronizers in test mode has to change.

