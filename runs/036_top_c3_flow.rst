Run 036: Top on the Frozen RTL with the New Flow
================================================

1 Run
=====

The top was built from synthesis on the RTL of commit 9a69bd2 (cascade phase
setting) with the flow of commit e79cbaa: tile views timed on sign-off's
extraction of the ECO tile of run 034 with the derates folded in and a
0.8 ns input slew limit, 13-stage reset synchronizer clock chains, a 12-stage
chain on the ``clk_cfg`` test input, the ``clk_scan`` port buffer upsized,
synchronizer pairs abutted and on one leaf, the cascade SRAM's read clock on
the register tree, ``scan_in`` port buffers, ``rst_n`` timed as a test-port
input in shift mode, and diodes at every tile input but the short element
nets. Eight threads, ``make top-gds top-abstract``.

A first start stopped in placement repair (RSZ-0090), because views limited
to 0.5 ns could not be met at the access inputs, which carry 0.34 pF of the
tile's own wiring. The limit was raised to 0.8 ns and the run started again
from floorplan.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0964] u_reset.u_sync_sample.stage1$_DFF_PN0_ at (1682.4, 1209.6)
   [INFO FLW-0964] u_reset.u_sync_sample.stage2$_DFF_PN0_ at (1663.68, 1209.6)
   [INFO FLW-0934] 17 synchronizer stages placed beside their first stage, nets between them kept from repair
   [INFO FLW-0961] clk_scan: port buffer upsized, 12 stages ahead of the clk_cfg test input
   [INFO FLW-0979] u_casc.u_buffer.u_macro/B_CLK moved to clknet_leaf_164_..., 2 macro tree buffers removed
   [INFO FLW-0977] 6 synchronizers split by the tree builder joined on one leaf
   slack after clock tree repair (slow, setup): clk_sample -0.55
   shift mode before hold repair (hold): clk_scan -0.57, asynchronous -0.11
   shift mode after hold repair  (hold): clk_scan  0.33, asynchronous  0.73
   global route: overflow 0; setup after repair -0.275 (u_casc.word_cr[3])
   [INFO DRT-0199]   Number of violations = 18594.      (first pass)
   [INFO DRT-0199]   Number of violations = 12799.      (second pass)
   [INFO DRT-0199]   Number of violations = 12311.      (third pass)

3 Result
========

Detailed routing took about 30 minutes a pass on the loaded machine, and the
run was stopped after three passes (12,311 violations, against run 033's
nine passes from 18,662) to free the cores for CI and the tile's sign-off
run before the session's last commit. Its global-route database stands, so
the next run starts at detailed routing. Neither its ECO rounds nor a
sign-off run were reached, and none of the changes that it carries has been
judged at sign-off or by flat timing. Two
findings from its logs are open for the next run:

- In shift mode the ``clk_casc`` tree runs about 1 ns ahead of the
  ``clk_sample`` registers, as the ``clk_cfg`` tree did before its chain, and
  266 hold buffers were placed on the cascade paths into the count
  synchronizer and the flag array. A chain on the ``clk_casc`` test input, as
  for ``clk_cfg``, would balance the two trees instead.
- With the cascade SRAM's read clock on the register tree, the read data
  register ``word_cr`` is the worst setup path at global route (-0.275 ns
  on the flow's estimate), since the SRAM's early clock no longer lends it
  time.
