Run 058: Near-Limit Antenna Diodes and the Views' Hold Slew, the Release Build
=============================================================================

1 Build
=======

A clean clone of ``main`` at commit 32542f3, with ``build/`` linked to an
empty folder, ran ``runs/dev/058/start.sh`` (the steps of run 054) from
09:00. At 09:39, as the top's GDS stage began, the build was stopped to
take commit de2b9cc (``flow/scripts/antenna_near.tcl`` only: the diode
names of a second ECO round, run record 057), the checkout was moved to
de2b9cc, and the same start script was run again in the same build folder.
Every stage before the top's GDS stage was taken from the folder by its
content hash, since none of its inputs differs between the two commits;
the tile's whole run, which had begun, started anew.

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   09:16     final database ``1fea5574...``, as in runs 045 to
                                      056; views with hold at 0.01 ns
top to detailed routing     09:39     clock tree stage: 341 hold cells (run 056: 311)
top GDS stage               10:03     two func rounds; the near-limit step put 34 diodes
                                      in the first and 5 in the second (clock pin
                                      ``clk_sync_tile3_13455/A`` at 0.911 left out); final
                                      database ``e6b06d81...``
tile whole run              10:12     ``SIGNOFF PASS dbf_tile: 29 passed``
top whole run               10:42     ``SIGNOFF PASS covey_dbf: 30 passed``
own checks, hand-off        10:51     Section 3
release runs                10:51     ``SIGNOFF PASS dbf_tile: 30 passed``,
                                      ``SIGNOFF PASS covey_dbf: 31 passed``
==========================  ========  =====================================================

2 Sign-off figures (top; the tile's are run 054's, whose database this is)
=========================================================================

Setup +0.048 ns (func, slow; run 056: +0.031 ns), hold +0.088 ns (run
056: +0.096 ns), power 159.91 mW; every other recorded figure as in run
056 (``runs/signoff.csv``, written by the whole runs' ``--record``).
Excerpts: ``doc/reports/covey_dbf_timing.txt``; picture:
``doc/images/covey_dbf_final.png``, both from this run.

3 The project's own checks
==========================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    clock skew 0.525 ns (slow) and 0.336 ns (fast),
                                                   insertion 3.282 ns (slow); every path met
``check-timing-report``                    pass    every gating, recovery and removal check met
``check-antenna``                          pass    the strict deck: 0 items on 0 gates (run 056:
                                                   8 items on 2 gates)
``check-boundary``                         fail    up to 0.255 ns (func setup, slow, ``scan_in``,
                                                   pessimistic), 474 differences above 0.050 ns;
                                                   shift hold at the element inputs up to
                                                   0.166 ns (optimistic)
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass
``check-final-tile``, ``check-final-top``  pass
``check-tests``                            pass    every bad input fails its check
=========================================  ======  ================================================
