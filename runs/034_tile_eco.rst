Run 034: Timing ECO of the Routed Tile
======================================

1 Run
=====

The routed tile of run 026 (rebuilt in run 031) passed sign-off with 0.005 ns
of setup slack at the slow corner. The flow's repair had a 0.3 ns setup
margin, but it worked on estimated parasitics, and sign-off's extraction
gives more capacitance than those estimates. A scripted ECO stage
(``flow/scripts/eco.tcl``) was added after the final report: sign-off
extracts the routed database (``signoff run --only parasitics``), and the
ECO reads that extraction for both corners, repairs slew, setup and hold
with the flow's margins, legalizes only the new and resized cells, routes
them again and refills the rows. The flow then writes the final database and
the GDS again.

The tile's timing views are now written from the same extraction, with the
tile's 1.05 and 0.95 derates folded into each setup and hold constraint and
a slew limit on every input (0.8 ns, Makefile VIEWS_INPUT_SLEW) (``flow/scripts/view_derates.py``).

2 Tool output
=============

.. code-block:: text

   repair_timing -setup_margin 0.3 -hold_margin 0.1 -sequence unbuffer,sizeup,swap ...
          0* | ...  |    0.005 | ... u_delay.read_address\[7\]$_DFF_PN0_/D
       final | ...  |    0.381 | ... u_fir.g_tap\[1\].product_i\[22\]$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's slack before repair (0.005 ns) equals sign-off's, so the session
reads the design as sign-off does. Buffering a net needs global routes,
which a routed database lacks (RSZ-0074 on the first try), so setup is
repaired by sizing, pin swaps and buffer removal only.

A whole sign-off run of the ECO database (``signoff run
signoff/dbf_tile.toml -j 6``, without ``--record``) passed every check but
``record``, which failed only because the setup slack had moved from the
recorded 0.005 ns to 0.377 ns.

3 Result
========

The results before and after the ECO are given in the following table.

==================================  ==========  ==========
Figure                              Run 031     Run 034
==================================  ==========  ==========
Setup slack, func, slow (ns)        0.005       0.377
Hold slack, func, fast (ns)         0.074       0.092
Hold slack, func, slow (ns)         0.172       0.251
Cells added or resized              n/a         7
DRC and router violations           0 and 0     0 and 0
Clock skew (ns)                     0.172       0.173
Static IR drop                      0.098 %     0.098 %
==================================  ==========  ==========

The flow now targets 0.3 ns of setup and 0.1 ns of hold margin on
sign-off's own extraction at the tile, which is the margin that a clean
rebuild keeps, because the ECO repeats exactly at eight threads.
