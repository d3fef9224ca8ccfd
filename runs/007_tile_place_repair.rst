Run 007: Tile Placement with Repair in the Flow
===============================================

1 Change
========

The tile was synthesized again from the changed RTL (the tile now registers
its ``apply`` input) and placed with a hook after detailed placement
(``flow/scripts/repair_place.tcl``). The hook repairs setup and then hold at
the slow and fast corners (``CORNERS = slow fast``, hold margin 0.05 ns),
strips chains of four or more ``rebuffer`` cells and repairs once more if it
finds any, and legalizes again.

2 Tool output
=============

.. code-block:: text

   slack before repair
   corner slow    clk_tile   -2.16 (setup)   -0.57 (hold)
   corner fast    clk_tile    2.66 (setup)   -0.24 (hold)
   Iter | Removed | Resized | Inserted | ... |    WNS   | ... | Worst
      0 |       0 |       0 |        0 | ... |   -2.157 | ... | u_fir.g_tap\[3\].product_i\[24\]$_DFF_PN0_/D
  final |       8 |      68 |       13 | ... |   -0.040 | ... | u_fir.g_tap\[3\].product_i\[24\]$_DFF_PN0_/D
  [INFO FLW-0930] 0 rebuffer cells in chains
  [INFO RSZ-0032] Inserted 79 hold buffers.

3 Result
========

Synthesis gave 18,040 cells (415,006 um2 with the two SRAMs). The placed
figures before and after the hook are given in the following table.

==========================  ============  ============
Placed tile                 Before        After
==========================  ============  ============
Setup WNS, slow (ns)        -2.16         -0.03
Setup TNS (ns)              -48.9         -0.05
Hold WNS, slow (ns)         -0.57         0.00
Hold WNS, fast (ns)         -0.24         0.01
Design area (um2)           436,392       437,964
Utilization                 54 %          54 %
==========================  ============  ============

The remaining misses are the FIR products (``u_fir.g_tap[k].product_*``),
which end a 16x10 multiply in one cycle. They close after the tree (run 009).
