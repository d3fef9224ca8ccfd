Run 038: Both Levels from a Clean Checkout
==========================================

1 Run
=====

Both levels were built from a clean clone of commit a6ea178 into an empty
build folder with ``make -k signoff SIGNOFF_FLAGS=--record``, eight flow
threads and six sign-off cores, the tile's whole sign-off run beside the
top's flow. The commit carries the frozen RTL of 9a69bd2 and, besides the
flow of run 036, a ten-stage chain on the ``clk_casc`` test input for shift
mode, diodes on the cascade-input paths and a testbench that gives
``clk_casc`` two edges inside the first reset.

The tile repeated run 034. Its ECO resized four cells and added three hold
buffers, as in run 034, and its views were written on sign-off's extraction.

The top stopped in global routing after repair_design (GRT-0232). Two
global-route cells beside the cascade port buffers, at x = 130 um and
y = 2254 to 2268 um, were one track over capacity, among nets of
``casc_i``, the hold cells on them and the cascade write data. The new
diodes had been placed beside every buffer, hold cell and register on the
cascade-input paths (204 cells in that corner). They were limited to the
cells whose input net spans 50 um or more (80 cells, commit b803a33), and
the top was run again from its global-route stage in the same build folder,
where global routing finished with no overflow.

Detailed routing took 2 h 59 min at eight threads, the tile's whole run
and its release run going on beside it for the first half. It needed
fourteen passes (run 036 had been stopped after three), with the tail spent
on a few regions, and ended with no violation. The router's antenna check
then found 60 violations and placed 96 diodes, and routing again after
them started from 4,382 violations and stood at 45 after nine passes
(about 45 minutes) at the session's last commit, so the fill, the
ECO on sign-off's extraction, the GDS and the top's whole sign-off run were
not reached. For the same reason the top's ECO was cut to one round in func
mode before the top reached it (commit c06dfff, ``TOP_ECO_MODES``), since
each round routes again for 30 to 40 minutes.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0963] clk_scan: 10 stages ahead of the clk_casc test input
   shift mode before hold repair (hold, slow): clk_scan -0.53   (run 036: -0.57)
   [INFO RSZ-0032] Inserted 168 hold buffers.                   (run 036: 266)
   [ERROR GRT-0232] Routing congestion too high.                (first start)
   [INFO FLW-0984] cascade inputs: 80 diodes beside delay cells, buffers and registers on nets of 50.0 um or more
   global route: overflow 0; setup after repair -0.240 (u_casc.word_cr[3])
   [INFO DRT-0199]   Number of violations = 20893.   (first pass)
   [INFO DRT-0199]   Number of violations = 13435.   (second pass)
   [INFO DRT-0199]   Number of violations = 12182.   (third pass)
   [INFO DRT-0199]   Number of violations = 1948.    (fourth pass)
   [INFO DRT-0199]   Number of violations = 0.       (fourteenth pass)
   [INFO DRT-0267] cpu time = 10:45:54, elapsed time = 02:59:03
   [INFO GRT-0012] Found 60 antenna violations.
   [INFO GRT-0015] Inserted 96 diodes.
   [INFO DRT-0199]   Number of violations = 4382.    (antenna round, first pass)
   [INFO DRT-0199]   Number of violations = 45.      (antenna round, ninth pass)

3 Result
========

The results of the two levels are compared with the last runs before them
in the following table.

==================================  ==========  ==========  ==========
Figure                              Run 036     Run 038     Run 039
==================================  ==========  ==========  ==========
Tile sign-off                       n/a         FAIL (1)    PASS
Tile setup, hold (ns)               n/a         0.377,      0.377,
                                                0.092       0.092
Top shift hold before repair (ns)   -0.57       -0.53       n/a
Top shift hold buffers              266         168         n/a
Top setup at global route (ns)      -0.275      -0.240      n/a
Top router violations               12,311 (2)  0           n/a
Top sign-off                        n/a         not reached n/a
==================================  ==========  ==========  ==========

(1) On the stale pending row of gatesim only. (2) Stopped after three passes.

The chain on the ``clk_casc`` test input lowered the shift-mode hold
buffers by a third. The worst shift hold before repair (-0.53 ns) is now a
scan hop into the cascade flag array (``u_casc.u_flags.group_data[24]/SCD``)
and, after it, the AXI input registers (-0.23 ns), which repair after the
tree handles. Nothing of the top was judged at sign-off, by flat
timing, by the boundary comparison or by the strict antenna deck in this
run.
