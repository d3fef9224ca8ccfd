Run 029: Top Clock Tree Built by Hand
=====================================

1 Run
=====

A scratch copy of the top was placed on views written from the tile's
clock tree stage (4_cts), with the clock root cluster placed beside the
``clk_sample`` pin before global placement (``flow/scripts/clock_root_top.tcl``).
Its tree was then built four times with ``flow/scripts/pre_cts_top.tcl``
and without the post-tree repair, and read in a fresh session with the SDC
on the built tree and placement parasitics. The tile's own insertion at the
slow corner is 1.51 ns to its first register and 1.85 ns to its SRAM clock
pins, and 0.78 ns to 0.96 ns at the fast corner.

2 Tool output
=============

.. code-block:: text

   [WARNING CTS-0105] Net "clk_sample_trunk_net_122827" already has clock buffer clk_sample_trunk_122829. Skipping...

   5    0.23    1.44    1.03    1.67 ^ fanout2048/X (sg13g2_buf_1)
   1    0.00    0.10    0.52    2.19 ^ u_clock.u_cfg_gate.u_buf/X (sg13g2_buf_4)

  36    0.17    1.08    0.83   18.73 ^ _27913_/GCLK (sg13g2_slgcp_1)

   scan_out[1] (output)                    4.11    5.58   -1.48 (VIOLATED)

3 Diagnosis
===========

The tree builder skips a net whose driver is a buffer that a timing command
placed, so the trunk buffers are marked as netlist cells. With ``-clk_nets``
the builder leaves the nets behind the 40 clock gates that synthesis
inferred unbuffered (36 registers on one ``sg13g2_slgcp_1``, 1.08 ns slew),
so every such net is listed too. Placement repair had put the ``clk_cfg``
gate behind the same ``sg13g2_buf_1`` as the divider's phase logic, which
cost 1.0 ns, so the gate is moved back onto the divider register. Left to
the builder, the tile gates' nets were balanced against the tile's
insertion from its view with 18 delay buffers ahead of the reset
synchronizers, so the tile branches are now hand-built trunks of
``sg13g2_buf_8`` spread along the spine and are not given to the builder.

The four tile chains ended on the tile's own last register, clocked about
1.5 ns after the mean arrival of the top's flops on that branch, against
which the ``scan_out`` port is timed. The top's chains now run through the
tile first and end on the synchronizer's second stage
(``flow/scripts/scan_stitch_top.tcl``).

4 Result
========

Register clock arrivals at the slow corner are given in the following
table. The tile columns give the arrival at the tile's clock pin.

============================  ==========  ==========  ==========  ==========
Tree                          1           2           3           4
============================  ==========  ==========  ==========  ==========
clk_sample trunk stages       12 x buf_2  3 x buf_2   3 x buf_8   8 x buf_8
clk_cfg trunk stages          8 x buf_2   4 x buf_2   4 x buf_8   4 x buf_8
Tile trunk stages             none        5 each      5 each      6, 7, 6, 5
Inferred gates listed         no          yes         yes         yes
clk_sample mean (ns)          n/a         2.98        2.46        2.97
clk_cfg mean (ns)             n/a         4.79        2.91        2.91
Tile clock pins (ns)          0.99-1.14   1.27-1.57   1.30-1.59   1.48-1.59
Setup WNS, slow (ns)          n/a         -1.95       -1.39       -1.48
Hold WNS (ns)                 n/a         -4.57       -2.69       -2.69
============================  ==========  ==========  ==========  ==========

Tree 4 puts the top's ``clk_sample`` registers at a mean of 2.97 ns and
``clk_cfg`` at 2.91 ns, against 2.99 ns to 3.44 ns for the tile registers
behind pins at 1.48 ns to 1.59 ns. Its stage counts went into the flow.
Its worst setup paths are the four tile ``scan_out`` ports, which the new
chain order removes, and then 0.23 ns in the band before any repair. The
hold misses are the AXI inputs, which are timed against ``clk_cfg_out``.
That port's buffer is joined to a leaf only in the post-tree hook, which
these trees were built without, so the forwarded clock had no insertion. The builder still warns
that ``u_control.u_access.window_error`` has no clock path (CTS-0179),
which was not followed up in this run.
