Run 055: The Top's Clock Trunks Balanced for the Flat Skew
==========================================================

1 Cause
=======

Run 054's flat skew of 1.048 ns at the slow corner (target 0.6 ns) was read
by sink group in run record 054, Section 3: the ``clk_cfg`` registers at
2.452 to 2.613 ns, the tile reset synchronizers of the clock root cluster
at 2.296 to 2.427 ns, tiles 1 and 2 from 2.715 ns, and the top's
``clk_sample`` registers up to 3.344 ns. The top's hand-built trunks set
those groups' insertion (``pre_cts_top.tcl``): ``TOP_CFG_STAGES`` (4),
``TOP_SYNC_STAGES`` (13) and ``TOP_TILE_STAGES`` (6 7 6 5).

2 Change and build
==================

Commit c022b1d sets ``TOP_CFG_STAGES`` to 7, ``TOP_SYNC_STAGES`` to 17 and
``TOP_TILE_STAGES`` to 6 8 7 5. The build ran in a scratch checkout of
``main`` with that configuration, on a copy of run 054's build folder: the
tile's stages and its whole run (database ``1fea5574...``) are run 054's,
and since the configuration is an input of every stage of the top, the
top was built again from its synthesis at the pinned thread counts.

==================  ========  ==========================================================
Step                Ended     Result
==================  ========  ==========================================================
first trial         04:11     ``TOP_CFG_STAGES=6``, ``TOP_SYNC_STAGES=16``: read at the
                              clock tree stage (placement parasitics) as +0.20 ns on
                              ``clk_cfg``, +0.34 to +0.36 ns on the synchronizers, +0.08
                              to +0.09 ns on tiles 1 and 2 at their clock pins; from run
                              054's flat figures that left ``clk_cfg`` and the
                              synchronizers short of the 0.6 ns window, so one stage
                              more each was set
top to global       04:18     the settings of commit c022b1d; at the clock tree stage
routing                       ``clk_cfg`` +0.31 ns and the synchronizers +0.42 to
                              +0.51 ns against run 054; the tree stage's setup repair
                              ended at the same worst slack as run 054's (+0.092 ns
                              against its 0.3 ns margin), and its hold repair inserted
                              311 cells (run 054: 141), on the ``clk_cfg`` to
                              ``clk_sample`` hops of the scan paths among others
detailed routing    04:34     no violation
GDS stage           04:50     two func rounds; the first put 3 setup buffers beside
                              weak drivers, the second none; final database
                              ``8f681b77...``
top whole run       05:19     ``SIGNOFF PASS covey_dbf: 31 passed`` (not applicable:
                              frozen, rebuilt, faults); its record item compared the
                              figures with run 054's and passed
own checks          05:33     Section 4
==================  ========  ==========================================================

A second whole run of the same database with ``--record`` (folder
``build/signoff/covey_dbf_rec``, 05:12 to 05:45) ended in ``SIGNOFF PASS
covey_dbf: 30 passed`` (record not applicable: 18 figures written) and
wrote the top's figures to ``runs/signoff.csv``, the same as the first
run's. No release run and no build from an empty folder was
made of this configuration; the release 1.0 is run 054 (tag ``v1.0``).

3 Sign-off figures
==================

=========================================  ==================================  ==================================
Figure                                     Run 054                             Run 055
=========================================  ==================================  ==================================
verdict                                    SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31 passed
setup, worst (func, slow)                  +0.070 ns                           +0.031 ns, the same path
                                                                               (``u_sum.g_tile[1].scale_held[2]``
                                                                               into ``u_sum.g_tile[1].sc_i[21]``)
hold, worst                                +0.048 ns (shift, fast)             +0.096 ns (shift, fast)
func hold (fast)                           +0.087 ns                           +0.099 ns
tile reset release into a tile (setup,     +0.536 ns (tile 3)                  +0.298 ns (tile 0)
slow)
port skew of ``clk_scan`` (shift)          0.846 ns                            0.920 ns against 1.2 ns
clock slew, worst                          113 ps                              117 ps
static IR drop                             0.387 %                             0.369 %
power                                      159.82 mW                           159.88 mW
=========================================  ==================================  ==================================

Excerpts of the top's timing reports are in ``doc/reports/covey_dbf_timing.txt``
(run 055); the tile's excerpt is that of run 054, whose tile this is.

4 The project's own checks
==========================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    clock skew 0.543 ns (slow) and 0.345 ns (fast),
                                                   from ``u_reset.u_sync_tile2.stage1`` (2.751 ns)
                                                   to ``u_control.g_tile[1].u_tile_ctrl.state[0]``
                                                   (3.294 ns); insertion 3.294 ns; setup +0.031 ns
                                                   (func, slow); hold +0.097 ns (func, fast) and
                                                   +0.087 ns (shift, fast); beam outputs +0.133 ns
                                                   (hold, fast); recovery +0.522 ns (func, slow);
                                                   ``rst_n`` removal in shift mode +0.781 ns (slow)
                                                   and +0.234 ns (fast)
``check-timing-report``                    pass    every gating, recovery and removal check met in
                                                   func and shift at both corners, and the skew
                                                   (``doc/timing_checks.rst``)
``check-boundary``                         fail    up to 0.463 ns (shift hold, slow, element
                                                   inputs), 1,251 differences above 0.050 ns
``check-antenna``                          fail    8 items on 2 gates: the ``D`` input of
                                                   ``u_sum.p23_i[2]`` on ``net1180``, cumulative
                                                   ratio 200.86 against 200 up to TopMetal1
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    tile pins on their sides; 0 overflow
``check-final-tile``, ``check-final-top``  pass    0 failures; 17 synchronizer pairs on one leaf
``check-tests``                            pass    every bad input fails its check
=========================================  ======  ================================================

The skew group by sink (func, slow; a scratch copy of the flat timing
script that wrote each sink's arrival, as in run record 054):

=============================================  =====  ===============  ===============
Sinks                                          Count  Run 054 (ns)     Run 055 (ns)
=============================================  =====  ===============  ===============
tile reset synchronizers                       8      2.296 to 2.427   2.751 to 2.996
``clk_cfg`` registers                          303    2.452 to 2.613   2.800 to 2.957
tile 0                                         1,281  2.879 to 3.087   2.830 to 3.039
tile 1                                         1,281  2.733 to 2.941   2.834 to 3.042
tile 2                                         1,281  2.715 to 2.924   2.811 to 3.019
tile 3                                         1,281  2.852 to 3.060   2.858 to 3.067
the top's ``clk_sample`` registers and the     1,115  2.949 to 3.344   2.934 to 3.294
cascade SRAM
=============================================  =====  ===============  ===============

The later ``clk_cfg`` spent setup margin of the ``clk_cfg`` to
``clk_sample`` paths, which the flow's repair met (sign-off's slack item
passes in every mode and corner), and the later synchronizers spent the
tile reset release margin (+0.298 ns at its worst). The strict antenna
deck still fails, on another net of the same class as run 054's (a
register input on a long net without a diode, just over the deck's
cumulative ratio).

5 CI
====

``.ci/run`` from a clean clone with an empty HOME passed 13 of 13 steps at
commit 971dd42 (05:45 to 06:07), which holds this record; the commit after
it adds this section's text only.
