Run 013: Top Placement with Synchronizer-Safe Scan Order
========================================================

1 Change
========

The floorplan check was extended to follow every synchronizer first stage
(``stage1``) and fail when it drives anything but its own second stage. On
the placed top of run 010 it failed:

.. code-block:: text

   FAIL every synchronizer first stage drives only its second stage (not:
     u_casc.u_sync_count.stage1\[1\]$_DFF_PN0_ to u_casc.read_count\[1\]$_DFF_PN0_/SCD,
     u_casc.u_sync_count.stage1\[4\]$_DFF_PN0_ to u_casc.u_sync_count.stage1\[8\]$_DFF_PN0_/SCD, ...)

The stitch script put a second stage behind its first only when the walk had
not yet passed the second stage. In the nine-bit count synchronizer the walk
met several second stages first, so their first stages fed other flops on
the chain, and the crossing check would fail after layout. The script now
takes every second stage out of the walk and puts it back directly behind its
first stage.

2 Result
========

With the new order the global placement changed, and the repair hook found
chains of rebuffer cells:

.. code-block:: text

   final |      15 |     106 |      216 | ... |   -0.256 | ... | u_sum.g_tile\[3\].sc_i\[8\]$_DFF_PN0_/D
   [INFO FLW-0930] 148 rebuffer cells in chains
   final |       0 |       2 |        5 | ... |   -0.152 | ... | u_sum.g_tile\[3\].sc_i\[22\]$_DFF_PN0_/D

The placed figures are given in the following table.

==============================  ============  ============
Placed top                      Run 010       Run 013
==============================  ============  ============
Setup WNS, slow (ns)            -0.47         -0.19
Setup TNS (ns)                  -1.31         -0.50
Hold WNS, slow (ns)             0.01          0.01
Hold WNS, fast (ns)             0.00          0.00
First stages driving others     4 or more     0
==============================  ============  ============

The scale products of run 010 still end the worst paths.
