Run 017: Tile Detailed Route, Fill and GDS
==========================================

1 Run
=====

The tile of run 012 was routed in detail on 4 threads, with the flow's
antenna repair after routing, filled with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, reported and streamed to GDS.

2 Tool output
=============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3168.
   [INFO DRT-0199]   Number of violations = 576.
   [INFO DRT-0199]   Number of violations = 486.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

3 Result
========

The figures of the final report, with the extracted SPEF, are given in the
following table.

==============================  ============  ============
Tile                            Global route  Final
==============================  ============  ============
Setup WNS (ns)                  -0.125        0.261
Setup TNS (ns)                  -0.60         0.00
Hold WNS (ns)                   0.015         0.014
Router DRC count                n/a           0
Antenna violations              0             0
Antenna diodes                  38            40
Instances without fill          19,471        19,473
Utilization                     56.8 %        56.8 %
Worst VDD drop, slow (mV)       n/a           6.6
==============================  ============  ============

Detailed routing took 21 minutes, the antenna round included, global routing
11 minutes and the rest under 2 minutes. Setup came out 0.39 ns better than
at global route. The GDS merge warned only about SRAM bit cells without
geometry, which the platform allows. Not run here: the kit's DRC, LVS and
antenna decks on the GDS.
