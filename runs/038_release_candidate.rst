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

@ROUTE@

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
@OUTPUT@

3 Result
========

@RESULT@
