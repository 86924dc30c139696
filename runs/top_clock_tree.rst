Top clock tree
==============

The first tree of the top was built with a longest distance of 150 um between
tree cells, as the slice uses. smp_clk then reached its registers through
chains of about thirty buffers with one load each, 100 to 175 ps apiece::

  [INFO CTS-0901]  Latency 3802.0 - 4962.3 ps, skew 1160.4 ps, largest slew at a register 88.4 ps, wire 64375 um
     1    0.025    0.094    0.175   10.030 ^ clkbuf_7_0_0_smp_clk/X (sg13g2_buf_2)
     1    0.038    0.136    0.205   10.235 ^ clkbuf_8_0_0_smp_clk/X (sg13g2_buf_2)

The top's clock runs 1.6 mm up the gap between slices 1 and 2 and up to
1.9 mm along the clamp strips, so a limit of 150 um puts a buffer every few
rows for no gain. Without the limit the tree builder spaces its cells by load
and slew, and the latency fell by more than half. With the slice's timing view
read, each slice's clock pin is reached earlier by its insertion delay (1.04 to
1.53 ns in the slow view), which is most of the spread that the tree reports.

.. list-table::
   :header-rows: 1

   * - Run
     - smp_clk latency
     - Reported skew
     - Setup WNS after the tree
     - Hold WNS after repair
   * - 150 um between tree cells, no slice view
     - 3.80 to 4.96 ns
     - 1.16 ns
     - 1.352 ns
     - 0.009 ns
   * - no distance limit, no slice view
     - 1.18 to 2.32 ns
     - 1.14 ns
     - 1.577 ns
     - 0.100 ns
   * - no distance limit, slice views
     - 1.05 to 2.19 ns
     - 1.14 ns
     - 1.065 ns
     - 0.100 ns

The readout buffers and master tables leave the tree while it is built and
hang on it afterwards 0.5 ns ahead of the registers' mean, which cuts the
0.9 ns of hold that their data inputs ask at the slow corner. reg_clk has its
own small tree (0.60 ns, 8 ps of skew).

After routing and extraction the top met setup by 1.690 ns and hold by
0.078 ns at the slow corner in the flow's own timing, with no router violation,
before its scan chains were stitched. With the chains and the latest RTL, the
tree spans 1.12 to 2.19 ns and the top meets setup by 1.418 ns and hold by
0.092 ns.
The sign-off checks of placement, macros, grid, routing and antennas were run
on that layout; its timing, clock and electrical checks were not.

The register spread that the tree builder reports (812 ps by the timer) is
larger than the 300 ps that sign-off allows registers on port paths around
their clock's mean. Those registers sit closer: measured on the extracted
layout, the stream, phase switch, regulator and scan port registers are
clocked between 0.147 ns before and 0.047 ns after the mean of smp_clk's
registers. Sign-off's own clock check has not been run.
