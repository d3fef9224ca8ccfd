Run 030: Top Clock Tree and Global Route
========================================

1 Run
=====

The top was placed again on the views of the routed tile (the tile rebuilt
from a clean build folder on the committed files, as in run 026) with the
root cluster, the hand-built trunks of run 029 and the new chain order, and
taken through the clock tree stage with its post-tree hook and through
global routing with antenna diodes at the tile boundaries.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0975] clk_beam takes its clock from clknet_leaf_43_clk_sample_trunk_net_82785_regs, which clocks u_sum.beam_valid$_DFFE_PN0P_
   [INFO FLW-0975] clk_cfg takes its clock from clknet_3_2_0_clk_cfg_trunk_net_42789_regs, which clocks u_control.u_axi_slave.axi_bvalid$_DFFE_PN0P_

   9    0.05    0.02    0.18    1.32 ^ clkbuf_leaf_43_clk_sample_trunk_net_82785_regs/X (sg13g2_buf_16)
   9    0.04    0.05    0.29    3.08 ^ clkbuf_leaf_43_clk_sample_trunk_net_82785_regs/X (sg13g2_buf_16)
                                 -1.72   slack (VIOLATED)                 (beam_valid hold, first pass)

   [ERROR DPL-0036] Detailed placement failed.                            (first global route)
   [INFO FLW-0982] tile antenna diodes: 207 at tile inputs, 138 at gates driven by tiles, 383 tile pins on nets under 50.0 um
   Total           887936        161698           18.21%             0 /  0 /  0

3 Diagnosis
===========

In the first pass the hold of ``beam_valid`` was read with the launch
clock at the fast corner (1.32 ns to the leaf) and the forwarded
``clk_beam`` at the slow one (3.08 ns to the same leaf), because the flow
loads both corners in one session. Hold repair then put six delay cells
(4.7 ns) on ``axi_rvalid`` and left ``clk_cfg_out`` at -0.63 ns of setup.
The flow now leaves hold at the ports of the two forwarded clocks to
sign-off, which reads one corner at a time (``flow/scripts/post_cts_top.tcl``).

The first global route stopped in legalization: the diodes of the 64
element inputs of tile 3 did not fit the window of the west column beside
that tile's pins, which the port buffers and 55 hold cells already fill to
about 90 %. Element inputs run 25 um from their port buffers, so pins on
nets under 50 um get no diode, and the diodes are placed just outside the
tile edge that holds the pin.

4 Result
========

The figures of the kept run are given in the following table. Clock
arrivals are at the slow corner with placement parasitics.

====================================  ==================  ==================
Figure                                Clock tree          Global route
====================================  ==================  ==================
Setup WNS, slow (ns)                  -0.06               -0.106
Setup TNS (ns)                        -0.08               -0.1
Hold WNS (ns)                         0.05                0.05
Hold buffers inserted                 358                 1
Overflow                              n/a                 0
Antenna violations (check_antennas)   n/a                 0
clk_sample registers, mean (ns)       2.98                n/a
clk_cfg registers, mean (ns)          2.91                n/a
Tile clock pins (ns)                  1.46 to 1.57        n/a
====================================  ==================  ==================

Metal2 is the busiest layer at 29.7 %, with 1,503,259 um of wire. The
``clk_cfg`` divider (0.27 ns) and the tile reset synchronizers (0.58 ns to
0.69 ns) are clocked at the root by design, well ahead of the balanced
sinks, so the skew across ``clk_sample`` and the tile branches, taken over
every register, cannot meet 0.6 ns. Flat timing after routing gives the
figure.
