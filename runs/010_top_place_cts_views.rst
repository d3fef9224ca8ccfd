Run 010: Top Placement on Views of the Tile Clock Tree
======================================================

1 Run
=====

The top was placed as in run 008, on views of the tile after its clock tree
and post-tree repair (run 009). The tile ports then met at both corners, and
setup repair stopped at -0.47 ns on the scale products of the top sum.

2 Tool output
=============

.. code-block:: text

   Endpoint                                 Required  Actual   Slack
   u_sum.g_tile[3].sc_i[22]$_DFF_PN0_/D       6.55     7.02    -0.47 (VIOLATED)
   u_sum.g_tile[3].sc_i[21]$_DFF_PN0_/D       6.55     6.98    -0.42 (VIOLATED)

   Startpoint: u_control.u_regs.tile_scale[27]$_DFFE_PN0P_ (clk_cfg)
   Fanout  Cap   Slew   Delay   Time
      8   0.29   0.13   0.24    0.62 ^ load_slew988/X (sg13g2_buf_8)
      2   0.01   0.06   0.71    1.32 ^ fanout986/X (sg13g2_buf_16)
      1   0.11   1.48   1.17    6.94 ^ _23693_/Y (sg13g2_xnor2_1)
                        0.08    7.02 ^ u_sum.g_tile[3].sc_i[22]$_DFF_PN0_/D

3 Diagnosis
===========

The path starts at a scale register in the north band, runs through 30
levels of the scale multiply and ends at the tile 3 scale register in the
spine, about 1.8 mm south. The multiply is placed near its register inputs,
and its last gate drives the whole run to the spine (1.17 ns at a slew of
1.48 ns). A scratch session on the placed database with ``repair_design
-slew_margin 20`` and a second ``repair_timing`` reached only -0.43 ns. The
path is a one-cycle ``clk_cfg`` to ``clk_sample`` transfer by the
specification's register timing, so no exception applies.

4 Result
========

The placed figures at the slow corner are given in the following table.

==========================  ============
Placed top                  Run 010
==========================  ============
Setup WNS, slow (ns)        -0.47
Setup TNS (ns)              -1.31
Hold WNS, fast (ns)         0.00
Tile ports, worst setup     0.29
==========================  ============

The placement of the scale multiply depends on the RTL, which registers
``tile_scale`` only in the ``clk_cfg`` domain in the band.
