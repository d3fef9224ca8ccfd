Run 022: Top Placement on Views of the Routed Tile
==================================================

1 Run
=====

The top was synthesized and placed again with ``scan_en`` free in the flow
(run 018) and the tile clock gates held for the tree, on the views of the
routed tile of run 021, written one corner a session from the extracted
tile without a driving cell on its clock port.

2 Tool output
=============

.. code-block:: text

   [INFO RSZ-0038] Inserted 1794 buffers in 433 nets.            (repair_design)
   final |      18 |     151 |       25 | ... |    0.000 | ... | u_sum.g_tile\[1\].sc_i\[4\]$_DFF_PN0_/SCE
   [INFO FLW-0930] 0 rebuffer cells in chains
   [INFO RSZ-0032] Inserted 240 hold buffers.

   max slew
   u_casc.u_buffer.u_macro/B_REN     0.60    1.70   -1.10 (VIOLATED)
   u_casc.u_buffer.u_macro/B_MEN     0.60    1.70   -1.10 (VIOLATED)
   u_casc.u_buffer.u_macro/A_ADDR[6] 0.60    1.31   -0.71 (VIOLATED)

   [INFO RSZ-0034] Found 3 slew violations.                      (second design repair)
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.

3 Result
========

The placed figures, read again in a fresh session, are given in the
following table.

==============================  ============  ============  ============
Placed top                      Run 015       Run 022       Run 022
                                              first         with repair
==============================  ============  ============  ============
Tile views                      clock tree    routed        routed
Setup WNS, slow (ns)            -0.04         0.01          -0.01
Setup TNS (ns)                  -0.07         0.00          -0.06
Hold WNS, slow (ns)             0.01          0.02          0.02
Hold WNS, fast (ns)             0.00          0.00          0.00
SRAM pin slew misses            not read      4             0
Instances                       17,506        17,849        17,854
Flat utilization, placed        51.1 %        51.2 %        51.2 %
==============================  ============  ============  ============

The first pass left four inputs of the cascade SRAM over its 0.6 ns
transition limit (up to 1.70 ns) and two of its outputs over their load
limit by under 0.01 pF. A second design repair after the timing repair
(``flow/scripts/repair_place_top.tcl``) fixed all six for 20 ps of setup.
The worst paths are now the ``scan_en`` endpoints (SCE of
``u_casc.word_cr[*]``), which only the flow times, and then the scale
products into ``u_sum.g_tile[k].sc_*`` from ``tile_scale``. Every check of
``check_floorplan.py`` passes on the global and on the repaired placement,
and the layout picture ``doc/images/covey_dbf_place.png`` is of this run.
The top was not taken further, because its clock tree is not usable yet
(run 014).
