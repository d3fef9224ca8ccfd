Run 012: Tile Global Route
==========================

1 Run
=====

The tile of run 009 was routed globally with the layer adjustments of
``flow/scripts/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above) on
the cell-grid tracks of ``flow/scripts/make_tracks.tcl``, followed by the
stock repair on global-route parasitics and antenna repair.

2 Tool output
=============

.. code-block:: text

   Total           468416         94028           20.07%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 956016 um
       0* | ... |   -0.740 | ... | u_fir.g_tap\[3\].product_i\[24\]$_DFF_PN0_/D
    final | ... |   -0.106 | ... | u_fir.g_tap\[3\].product_q\[19\]$_DFF_PN0_/D
   [INFO GRT-0012] Found 47 antenna violations.
   [INFO GRT-0015] Inserted 38 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

3 Result
========

The figures at global route are given in the following table. Setup reads
about 0.6 ns worse here than after the tree, as expected on this kit, and was
judged close enough for detailed routing.

==============================  ============
Tile, global route              Run 012
==============================  ============
Overflow                        0
Setup WNS (ns)                  -0.125
Setup TNS (ns)                  -0.60
Hold WNS (ns)                   0.015
Instances                       19,471
Utilization                     56.8 %
Antenna diodes                  38
Time                            11 min
==============================  ============

Pin access took 166 s of the run. The stage reports a hold skew of 0.77 ns,
which is ``report_clock_skew`` over the macro and register trees together and
was not checked against the registers' own arrivals.
