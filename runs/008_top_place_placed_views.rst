Run 008: Top Placement on Views of the Placed Tile
==================================================

1 Run
=====

The top was synthesized again from the changed RTL and placed with the
repair hook of run 007, on views of the placed tile (``3_place``). The setup
repair made no progress and the run was stopped after 130 iterations.

2 Tool output
=============

.. code-block:: text

   Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS  | ... | Worst
      0 |       0 |       0 |        0 | ... |   -3.028 |    -89.3 | ... | u_tile2/rst_n
    130 |       7 |      51 |       70 | ... |   -2.961 |    -79.1 | ... | u_tile2/rst_n

   Endpoint: u_tile2 (rising edge-triggered flip-flop clocked by clk_tile2)
            7.19 ^ u_tile2/clk_tile (dbf_tile)
   -3.56    3.62   macro clock tree delay
   -4.22   -0.59   library setup time

   Startpoint: u_tile0 (rising edge-triggered flip-flop clocked by clk_tile0)
   -3.35   -3.35 v u_tile0/sum_i[14] (dbf_tile)
            -3.26   slack (VIOLATED)      (hold, fast corner)

3 Diagnosis
===========

A placed tile has no clock tree, so its clock port drives 1,200 sinks on one
net. ``write_timing_model`` counts that net's delay, about 3.5 ns at the slow
corner, into every arc. The views then ask for reset release 4.2 ns before the
edge and give a clock-to-output of -3.35 ns, so every tile port fails setup or
hold at the top by about 3 ns. The -4.70 ns from ``apply`` in run 004 had the
same cause.

4 Fix
=====

The top is placed on views of the tile after its clock tree
(``TILE_VIEW_STAGE=cts``) until the tile is routed, and the views are written
by ``flow/scripts/write_views.tcl`` without a driving cell on the clock port.
