Run 035: Top Flow Trial, Stopped in Detailed Routing
====================================================

1 Run
=====

The top was taken through the new flow on the RTL of commit e130d7d (before
the cascade phase setting), in a second work tree with its own build folder
and a copy of the ECO tile of run 034, to try the flow changes ahead of the
RTL: shorter reset synchronizer clock chains (13 stages), a 12-stage chain
on the ``clk_cfg`` test input for shift mode, the upsized ``clk_scan`` port
buffer, synchronizer pairs abutted and on one leaf, the cascade SRAM's read
clock on the register tree, ``scan_in`` port buffers, and diodes at every
tile input and beside every delay cell on a net of 20 um or more.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0979] u_casc.u_buffer.u_macro/B_CLK moved to clknet_leaf_154_..., 3 macro tree buffers removed
   [INFO FLW-0977] 10 synchronizers split by the tree builder joined on one leaf
   [INFO FLW-0982] tile antenna diodes: 208 at tile inputs, 136 at gates driven by tiles, ...
   [INFO FLW-0983] antenna diodes beside 419 delay cells on nets of 20.0 um or more
   shift mode before hold repair ... clk_scan -0.66 (slow, hold)
   shift mode after hold repair  ... clk_scan  0.16 (slow, hold)
   [INFO DRT-0199]   Number of violations = 19140.
   [INFO DRT-0199]   Number of violations = 13064.
   [INFO DRT-0199]   Number of violations = 12994.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     3643     91     87     11
   Short             7859    793    406     99

3 Result
========

Placement, the clock tree, the shift-mode repair and global routing (no
overflow, setup +0.117 ns after repair at global route) completed. Detailed
routing took 25 minutes a pass and had 12,994 violations, nearly all shorts
and spacing on Metal2, after three passes, when the run was stopped to free
the cores for run 036 on the new RTL. Its first pass (19,140 violations) was
close to run 033's (18,662), which cleared in nine passes, so the run does
not show that the delay-cell diodes slowed routing. They were dropped from
the flow all the same, to keep run 036's routing like run 033's within this
session, and they were placed up to 222 um from their pins, where they
protect little. The first tree builder run also split ten synchronizer
pairs across leaves with full fanout, which the leaf step of
``post_cts_top.tcl`` now handles by moving a pair to a leaf with room.
Nothing of this run was signed off.
