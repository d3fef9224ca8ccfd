Run 003: Tile Placement with Scratch Repair
===========================================

1 Run
=====

The placed tile of run 002 was taken through the flow's stand-alone
post-placement repair stage (``3_6_place_repair_timing``) in a scratch
folder, at the slow and fast corners, to find out whether the FIR product
paths could be closed by sizing and buffering alone. Nothing of it entered
the flow.

2 Tool output
=============

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   | ... | Worst
      0 |       0 |       0 |        0 | ... |   -2.117 | ... | u_fir.g_tap\[0\].product_q\[19\]$_DFF_PN0_/D
  final |      10 |      64 |       20 | ... |   -0.072 | ... | u_fir.g_tap\[0\].product_q\[19\]$_DFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 75 hold buffers.

3 Result
========

The figures before and after the repair are given in the following table.

==========================  ============  ============
Slow corner                 Run 002       Run 003
==========================  ============  ============
Setup WNS (ns)              -2.12         -0.10
Setup TNS (ns)              -64.5         -0.1
Hold WNS (ns)               -0.66         0.00
==========================  ============  ============

4 Decision
==========

The misses are wire and drive problems, not logic depth, so repair after
detailed placement was made part of the flow for both levels (run 007).
