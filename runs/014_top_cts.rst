Run 014: Top Clock Tree on Views of the Tile Clock Tree
=======================================================

1 Run
=====

The placed top of run 013 was taken through the clock tree stage with the
post-tree hook. The hook's setup repair stalled at -3.41 ns on
``u_tile3/rst_n`` and the run was stopped after 1,560 iterations. A second
session built the tree without the hook so that it could be read.

2 Tool output
=============

.. code-block:: text

   [WARNING CTS-0041] Net "clonenet_1_u_clock.u_gate_tile3.clk_gated" has 1 sinks. Skipping...
   [INFO CTS-0033] Balancing latency for clock clk_sample
   [WARNING CTS-0179] No paths found for pin u_tile3/clk_tile.
   [INFO CTS-0036]  inserted 309 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 374

   6.73 ^ delaybuf_157_clk_sample/X (sg13g2_buf_16)
   6.94 ^ u_clock.u_gate_tile3.u_gate/GCLK (sg13g2_slgcp_1)
   7.22 ^ u_reset.u_sync_tile3.stage2$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  10.19 ^ u_tile3/rst_n (dbf_tile)
   9.08 ^ clone_1_u_clock.u_gate_tile3.u_gate/GCLK (sg13g2_slgcp_1)
   9.08 ^ u_tile3/clk_tile (dbf_tile)
  -4.05   slack (VIOLATED)

3 Diagnosis
===========

The clock tree stage copies the tile 3 clock gate (``clone_1_...``) and moves
the tile's clock pin onto the copy, which carries no generated clock, so the
tile is timed on ``clk_sample``. Latency balancing then puts up to 60 delay
buffers (6.7 ns) ahead of the original gates, which still clock the reset
synchronizers, while the copy stays undelayed. The tile's reset release then
leaves its synchronizer 5.5 ns after the tile's own clock edge. The copy is
made even with ``set_dont_touch`` on the gates in ``PRE_CTS_TCL``. The
insertion also breaks the specification's 4.6 ns limit.

4 Trials
========

Three more trees were built without the hook and read with the SDC on the
built tree. Their worst setup slack at the slow corner is given in the
following table.

==========================================  ==========  ===============  ==============
Tree                                        Gate copy   Delay buffers    Setup WNS (ns)
==========================================  ==========  ===============  ==============
Stock, gates ``set_dont_touch``             made        374              -4.98
Stock, gates ``FIRM``                       none        311              -4.94
Gates ``FIRM``, ``-no_insertion_delay``     none        0                -4.88
==========================================  ==========  ===============  ==============

The tree builder skips a gate whose placement is fixed, so the flow now makes
the four tile gates ``FIRM`` ahead of the tree (``flow/scripts/pre_cts_top.tcl``).
With the gates firm, balancing still places the tile 3 synchronizer 6.1 ns
after the tile's clock pin (-2.45 ns on ``u_tile3/rst_n``). Without insertion
balancing, ``clk_cfg`` reaches its registers about 4 ns after ``clk_sample``,
because its tree starts after the divider register, and the scale products
from ``tile_scale`` fail by 4.9 ns.

5 Result
========

No tree of the top is kept, and the top stays at placement. The clock plan
needs the ``clk_cfg`` branch balanced against ``clk_sample`` and the tile
branches balanced against the views' insertion of 1.56 to 1.67 ns, by hand
(trunk buffers and ``-clk_nets``) or by the builder with the gate copy
prevented.
