Radiometer back end interface
=============================

This document gives what is seen at the ports and registers of
``radiometer_backend`` and of its slice partition ``radiometer_slice``. The
function behind them is in the specification (*Radiometer back end
specification*).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - 1
     -
     - 115 MHz sample clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 25 MHz register clock, asynchronous
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - reset of the ``smp_clk`` logic, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the register port's ``reg_clk`` side, active low
   * - ``sample{k}_data``
     - in
     - 48
     - smp_clk
     - beat of slice ``k`` (lane format in the specification)
   * - ``sample{k}_channel``
     - in
     - 8
     - smp_clk
     - channel of the beat
   * - ``sample{k}_sweep``
     - in
     - 1
     - smp_clk
     - first beat of a sweep
   * - ``sample{k}_valid``
     - in
     - 1
     - smp_clk
     - beat present; there is no backpressure
   * - ``axis_tdata``
     - out
     - 32
     - smp_clk
     - stream word
   * - ``axis_tvalid``
     - out
     - 1
     - smp_clk
     - word valid
   * - ``axis_tlast``
     - out
     - 1
     - smp_clk
     - last word of a packet
   * - ``axis_tuser``
     - out
     - 1
     - smp_clk
     - first word of a packet (header)
   * - ``axis_tready``
     - in
     - 1
     - smp_clk
     - the receiver takes the word
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, four-phase
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``phase_switch``
     - out
     - 4
     - smp_clk
     - phase switch of receiver ``k`` on bit ``k``
   * - ``power_request``
     - out
     - 1
     - smp_clk
     - asks the regulator for ``VDD_SW``
   * - ``power_good``
     - in
     - 1
     - async
     - the regulator's answer, synchronized
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     -
     - chains: bits ``4k`` to ``4k+3`` in slice ``k``, bits 16 to 19 the
       top's ``smp_clk`` chains, bit 20 the top's ``reg_clk`` chain

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and are
ignored on writes. A read of an unlisted address returns 0, and a write to one
has no effect. Every register resets with ``smp_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - R
     - ``0x5244_4231``
   * - 0x01
     - ``COMMAND``
     - W
     - bit 0 power-up, bit 1 power-down (bit 1 wins if both are set), bit 2
       slice BIST, bit 3 top BIST; reads 0
   * - 0x02
     - ``STATUS``
     - R
     - [3:0] power state code, [4] clamps open, [5] ``accumulate_enable``,
       [6] synchronized ``power_good``, [7] master table written since
       ``smp_rst_n``, [8] buffer busy, [9] slice BIST running, [10] top BIST
       running, [11] last BIST command refused, [13:12] pending power command
       (0 none, 1 up, 2 down)
   * - 0x03
     - ``INTEGRATION``
     - RW
     - [15:0] ``integration_sweeps``, in pairs; reset 16
   * - 0x04 to 0x07
     - ``PHASE0`` to ``PHASE3``
     - RW
     - [15:0] ``integration_phase`` of slice 0 to 3, in pairs; reset 0, 4, 8,
       12
   * - 0x08
     - ``SWITCHING``
     - RW
     - [15:0] pairs in each half period of the phase switches; reset 0
   * - 0x09
     - ``ADAPTATION``
     - RW
     - [4:0] ``mu``, [8] enable; reset 0
   * - 0x0A
     - ``DUMPS_SENT``
     - R
     - packets sent, wrapping
   * - 0x0B
     - ``DUMPS_DROPPED``
     - R
     - dumps dropped while the buffer was busy, saturating
   * - 0x0C
     - ``DUMPS_ABORTED``
     - R
     - collections aborted, saturating
   * - 0x0D
     - ``BIST_STATUS``
     - R
     - [3:0] slice ``k`` failed, [4] top failed, [8] slice run done, [9] top
       run done
   * - 0x10
     - ``TABLE_ADDRESS``
     - RW
     - [9:0] master table word ``{slice[1:0], channel[7:0]}``
   * - 0x11
     - ``TABLE_DATA``
     - RW
     - a write stores the gain word at ``TABLE_ADDRESS``; a read returns it

``INTEGRATION``, ``PHASE*`` and ``SWITCHING`` are written while the slices are
off or not accumulating. Their values reach the slices unchanged and at once.

Slice ports
-----------

Besides ``smp_clk`` and the sample group (``sample_data``, ``sample_channel``,
``sample_sweep``, ``sample_valid``) on its south edge, a slice has on its north
edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``slice_reset``
     - in
     - 1
     - synchronous reset, active high
   * - ``accumulate_enable``
     - in
     - 1
     - sampled at pair starts
   * - ``integration_sweeps``, ``integration_phase``
     - in
     - 16, 16
     - integration length and phase in pairs
   * - ``phase_state``, ``phase_blank``
     - in
     - 1, 1
     - latched at pair starts
   * - ``coef_write``, ``coef_channel``, ``coef_data``
     - in
     - 1, 8, 32
     - coefficient RAM write
   * - ``bist_start``
     - in
     - 1
     - starts a BIST run
   * - ``dump_valid``, ``dump_part``, ``dump_channel``, ``dump_data``
     - out
     - 1, 1, 8, 96
     - dump bus
   * - ``pair_start``
     - out
     - 1
     - one cycle at each pair start
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - BIST status
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 4
     - scan
   * - ``scan_out``
     - out
     - 4
     - scan

That is 113 outputs a slice, 452 in all, every one behind a clamp at the top.
