Run 015: Top Placement after the Reset Synchronizer Change
==========================================================

1 Run
=====

The reset synchronizer wrapper changed to take ``rst_n`` alone in scan mode,
so the top was synthesized and placed again with the flow of run 013. The
tile netlist did not change, and the top was placed on the same tile views.

2 Tool output
=============

.. code-block:: text

   final |      14 |      64 |       33 | ... |   -0.053 | ... | u_sum.g_tile\[3\].sc_i\[22\]$_DFF_PN0_/D
   [INFO FLW-0930] 0 rebuffer cells in chains
   final |       0 |     247 |            0 | ... |   0.001 |   0.000 | u_casc.u_buffer.u_macro/A_DIN[11]

3 Result
========

The placed figures, read again in a fresh session, are given in the
following table.

==============================  ============  ============
Placed top                      Run 013       Run 015
==============================  ============  ============
Setup WNS, slow (ns)            -0.19         -0.04
Setup TNS (ns)                  -0.50         -0.07
Hold WNS, slow (ns)             0.01          0.01
Hold WNS, fast (ns)             0.00          0.00
Instances                       not counted   17,506
Flat utilization, placed        not measured  51.1 %
==============================  ============  ============

The worst path is still the scale product into ``u_sum.g_tile[3].sc_i[22]``.
Every check of ``check_floorplan.py`` passes on the global placement and on
the repaired one. The layout picture ``doc/images/covey_dbf_place.png`` is of
this run.
