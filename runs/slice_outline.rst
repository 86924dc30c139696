Slice outline at 52% and wide supply pins
=========================================

The signed-off slice stood at 52.17% routed utilization against the
specification's 52%, because its cells grew 13.5% from the scan netlist to
the routed layout where the floorplan allowed 12%. The floorplan now allows
14%, which gives 421 rows in place of 418. The die is 884.64 x 1,598.94 um
(1,414,486 um\ :sup:`2`, against the outline goal of 1,415,000) and the
routed utilization 51.81%.

Three more changes went into the same slice, each for a reason found at the
top or in sign-off:

- The TopMetal1 straps, which are the slice's supply pins, are 6 um wide in
  place of 2.2 um. The top's IR run (``runs/top_grid_ir.rst``) showed that a
  third of the top's drop was spent in the single column of TopVia2 cuts
  where each TopMetal2 strap crossed a slice pin, and along the narrow pins to
  their centres, where the IR run draws the slice's current. Three columns of
  cuts now fit at each crossing. The via stacks down to the Metal1 rails keep
  five columns, as before, so that the wider straps block no more Metal2 and
  Metal4 tracks.
- The first whole run on the new outline failed ``electrical``: a clock leaf
  buffer drove nine pins against the library's fanout limit of 8. The macro
  clock buffers, which hang on the tree after it is built, had picked a leaf
  that already had eight sinks. They now skip a tap that is full.
- The top's timing view disagreed with flat timing by 52 ps at
  ``sample{k}_valid`` (``runs/handoff_views.rst``). Timing-driven placement
  had buffered that port and left the buffer 1.2 mm from the pin, so the port
  net carried 0.225 pF of wire, which the slice's view can only show as pin
  capacitance. Every port's own buffer now moves to its pin after
  ``buffer_ports``, and the port net is frozen. The largest difference
  between the top's views and flat timing fell to 13 ps.

Four whole runs of the slice, each with ``--record``, decided these steps:
the new outline alone passed (setup +1.069 ns, hold +0.061 ns, 51.8%); the
wide pins failed ``electrical`` on the full clock leaf (setup +0.959 ns);
with the leaf fixed it passed again (+1.041 / +0.060 ns); and with the port
buffers at their pins it passed with the figures below, which stand in
``runs/signoff.csv``. The last run gave::

  PASS  electrical   28 of 28 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF PASS radiometer_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (418 rows)
     - After (421 rows)
   * - Die
     - 884.64 x 1,587.60 um
     - 884.64 x 1,598.94 um
   * - Utilization, routed
     - 52.17%
     - 51.81%
   * - Setup slack, worst mode and corner
     - 1.544 ns
     - 1.144 ns
   * - Hold slack, worst mode and corner
     - 0.062 ns
     - 0.066 ns
   * - Static IR drop, worst rail
     - 0.068%
     - 0.072%
   * - Power in the workload window
     - 45.5 mW
     - 45.7 mW
   * - TopMetal1 supply pins
     - 2.2 um, one column of TopVia2 at a crossing
     - 6 um, three columns

The setup slack is 0.4 ns lower, on a path from the ``slice_reset`` port,
whose budget is half the period, so the figure moves with the port buffer's
place rather than with the logic.

Worst paths
-----------

The three worst setup and hold paths of the functional mode at the slow and
fast corners, and of scan shift for setup, from the run's timing reports
(``scripts/worst_paths.py``). Capture mode gives the same paths and slacks as
the functional mode, and shift the same hold paths. *Port budget* is a path
from a port whose input delay is half the period, and *macro access* a path
into an SRAM, whose clock arrives about 0.45 ns early.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Start
     - End
     - Limited by
   * - func
     - slow
     - setup
     - 1.144
     - ``slice_reset``
     - ``dump_data[36]$_SDFFE_PP0P_``
     - port budget
   * - func
     - slow
     - setup
     - 1.176
     - ``u_correction.data_r5[45]$_DFF_P_``
     - ``u_correction.g_lane[1].real_by_im[20]$_DFF_P_``
     - logic depth
   * - func
     - slow
     - setup
     - 1.207
     - ``u_correction.data_r5[14]$_DFF_P_``
     - ``u_correction.g_lane[0].imag_by_re[20]$_DFF_P_``
     - logic depth
   * - func
     - slow
     - hold
     - 0.266
     - ``u_cross.write_data_q[17]$_SDFF_PP0_``
     - ``u_cross.g_512.u_ram.u_macro``
     - macro access
   * - func
     - slow
     - hold
     - 0.285
     - ``u_cross.write_data_q[3]$_SDFF_PP0_``
     - ``u_cross.g_512.u_ram.u_macro``
     - macro access
   * - func
     - slow
     - hold
     - 0.286
     - ``u_cross.write_data_q[25]$_SDFF_PP0_``
     - ``u_cross.g_512.u_ram.u_macro``
     - macro access
   * - func
     - fast
     - setup
     - 3.010
     - ``slice_reset``
     - ``dump_data[36]$_SDFFE_PP0P_``
     - port budget
   * - func
     - fast
     - setup
     - 3.027
     - ``slice_reset``
     - ``dump_data[37]$_SDFFE_PP0P_``
     - port budget
   * - func
     - fast
     - setup
     - 3.044
     - ``slice_reset``
     - ``u_delay_r10.stage[0][8]$_SDFF_PP0_``
     - port budget
   * - func
     - fast
     - hold
     - 0.066
     - ``u_bist.write_data[7]$_DFFE_PP_``
     - ``u_difference.g_256.u_ram.u_macro``
     - macro access
   * - func
     - fast
     - hold
     - 0.069
     - ``u_difference.write_address_q[4]$_DFF_P_``
     - ``u_difference.g_256.u_ram.u_macro``
     - macro access
   * - func
     - fast
     - hold
     - 0.072
     - ``u_difference.write_address_q[0]$_DFF_P_``
     - ``u_difference.g_256.u_ram.u_macro``
     - macro access
   * - shift
     - slow
     - setup
     - 16.799
     - ``slice_reset``
     - ``dump_data[36]$_SDFFE_PP0P_``
     - port budget
   * - shift
     - slow
     - setup
     - 17.006
     - ``slice_reset``
     - ``dump_data[37]$_SDFFE_PP0P_``
     - port budget
   * - shift
     - slow
     - setup
     - 17.071
     - ``slice_reset``
     - ``u_delay_r10.stage[0][8]$_SDFF_PP0_``
     - port budget
   * - shift
     - fast
     - setup
     - 18.665
     - ``slice_reset``
     - ``dump_data[36]$_SDFFE_PP0P_``
     - port budget
   * - shift
     - fast
     - setup
     - 18.682
     - ``slice_reset``
     - ``dump_data[37]$_SDFFE_PP0P_``
     - port budget
   * - shift
     - fast
     - setup
     - 18.699
     - ``slice_reset``
     - ``u_delay_r10.stage[0][8]$_SDFF_PP0_``
     - port budget

Not run: the kit's density rules and the extra rules beyond the main deck.
