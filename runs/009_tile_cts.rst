Run 009: Tile Clock Tree
========================

1 Run
=====

The placed tile of run 007 was taken through the clock tree with leaf
clusters of 8 (the Liberty fanout limit), a buffer distance of 100 um and the
stock repair skipped. The post-tree hook (``flow/scripts/post_cts.tcl``) sets
``::clock_tree_built``, reads the SDC again so that the port budgets count
from the built tree's mean arrival, repairs setup and then hold at both
corners and legalizes.

2 Tool output
=============

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_tile" for macros has 5 sinks.
   [INFO CTS-0011]  Clock net "clk_tile_regs" for registers has 1162 sinks.
       0* | ... |   -0.164 | ... | u_fir.g_tap\[3\].product_i\[24\]$_DFF_PN0_/D
    final | ... |    0.003 | ... | u_fir.g_tap\[3\].product_q\[19\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 127 hold buffers.

3 Result
========

The figures of the tile after its tree, read again in a fresh session with
propagated clocks, are given in the following table.

==============================  ============  ============
Tile                            Placed (007)  Tree (009)
==============================  ============  ============
Setup WNS, slow (ns)            -0.03         0.00
Setup TNS (ns)                  -0.05         0.00
Hold WNS, slow (ns)             0.00          0.09
Hold WNS, fast (ns)             0.01          0.05
Instances                       18,852        19,332
Design area (um2)               437,964       454,409
Utilization                     54 %          57 %
==============================  ============  ============

The tree's insertion from ``clk_tile`` is 1.56 ns at the slow corner in the
views written from this stage, which the top reads until the tile is routed.
