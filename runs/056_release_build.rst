Run 056: The Balanced Clock Trunks from an Empty Build Folder
=============================================================

1 Build
=======

A clean clone of ``main`` at commit 0c07b93, whose flow inputs are those of
commit c022b1d (the balanced clock trunks of run 055; 0c07b93 adds records
and the start script only), with ``build/`` linked to an empty folder, ran
``runs/dev/056/start.sh`` from 06:32: the steps of run 054, that is
``make -k signoff SIGNOFF_FLAGS=--record`` at the flow's pinned thread
counts (eight flow threads, twelve for the top's detailed routing,
``SIGNOFF_JOBS=6``, ``CHECK_JOBS=3``), with ``signoff run --release`` at
each level beside it.

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   06:48     final database ``1fea5574...``, the same SHA-256 as
                                      runs 045 to 055
top to global routing       06:54
top detailed routing        07:07
top GDS stage               07:24     two func rounds; final database ``8f681b77...``, the
                                      same SHA-256 as run 055's
tile whole run              07:39     ``SIGNOFF PASS dbf_tile: 29 passed`` (not applicable:
                                      frozen, rebuilt, levels, faults, record)
top whole run               08:08     ``SIGNOFF PASS covey_dbf: 30 passed`` (not applicable:
                                      frozen, rebuilt, faults, record)
own checks, report,         08:17     Section 3; ``make signoff`` exits 2 on the own checks
hand-off                              that fail
tile release run            08:22     ``SIGNOFF PASS dbf_tile: 30 passed`` (not applicable:
                                      frozen, rebuilt, levels, faults)
top release run             08:22     ``SIGNOFF PASS covey_dbf: 31 passed`` (not applicable:
                                      frozen, rebuilt, faults)
==========================  ========  =====================================================

The whole runs' ``--record`` wrote the figures of both levels to
``runs/signoff.csv`` and left the committed file unchanged: every figure of
both levels equals run 055's (top) and run 054's (tile). The build took 105
minutes to the hand-off and 111 to the end of the release runs.

2 Sign-off figures
==================

The databases are those of runs 054 (tile) and 055 (top), so the figures are
theirs (run record 055, Section 3): top setup +0.031 ns (func, slow,
``u_sum.g_tile[1].scale_held[2]`` into ``u_sum.g_tile[1].sc_i[21]``), hold
+0.096 ns (shift, fast), ``clk_scan`` port skew 0.920 ns against 1.2 ns,
clock slew 117 ps, static IR drop 0.369 %; tile setup +0.377 ns, hold
+0.092 ns.

3 The project's own checks
==========================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    clock skew 0.543 ns (slow) and 0.345 ns (fast),
                                                   insertion 3.294 ns (slow); every path met in
                                                   func and shift at both corners
``check-timing-report``                    pass    every gating, recovery and removal check met
``check-boundary``                         fail    up to 0.463 ns (shift hold, slow, element
                                                   inputs), 1,251 differences above 0.050 ns
``check-antenna``                          fail    8 items on 2 gates (Ant.b on Metal4, Metal5,
                                                   TopMetal1 and TopMetal2), as in run 055
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    tile pins on their sides; 0 overflow
``check-final-tile``, ``check-final-top``  pass    0 failures; 17 synchronizer pairs on one leaf
``check-tests``                            pass    every bad input fails its check
=========================================  ======  ================================================

Run 056 is a release-grade build of the balanced trunks: both levels'
whole and release runs end in SIGNOFF PASS from an empty build folder, and
flat timing passes with the skew of design review L2. The two open own
checks are those of run 055 (``signoff/pending``).
