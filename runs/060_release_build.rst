Run 060: Views at the Tile Pins' Own Slews, the Release Build
============================================================

1 Changes
=========

Commit cad1278 over run 059 (run record 059): the tile's views are timed
with the slew that the top delivers at the tile's clock pin
(``VIEWS_CLOCK_SLEW_<corner>``), ``view_tables.py`` takes numbers apart by
their last written digit outside the constraints, ``clk_cfg`` has an eighth
trunk stage and tile 2's reset synchronizer chain one stage more
(``TOP_SYNC_STAGES`` = 17 17 18 17). With commit 1a0568b (views as tables
over the input slew, shared port-budget references in the boundary
comparison) these are the changes since release 1.1 (run 058).

2 Build
=======

A clean clone at commit 1ad9148 (cad1278 with its start script), with
``build/`` linked to an empty folder, ran ``runs/dev/060/start.sh`` (the
steps of run 054: ``make -k signoff SIGNOFF_FLAGS=--record`` at the pinned
thread counts, each level's release run beside it) from 15:19 to 17:05,
without a stop or restart. ``make signoff`` exited 0.

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   15:34     final database ``1fea5574...``, as in runs 045 to
                                      059; views joined over five input slews
top to detailed routing     15:51     clock tree stage: 344 hold cells (run 058: 341)
top GDS stage               16:13     two func rounds; the near-limit step put 28 diodes
                                      in the first and 2 in the second, with no pin at 0.9
                                      of the rule or above at the end of either round;
                                      final database ``f2dc07da...``
tile whole run              16:08     ``SIGNOFF PASS dbf_tile: 29 passed``
top whole run               16:46     ``SIGNOFF PASS covey_dbf: 30 passed``
own checks                  17:01     Section 4, every check passes
hand-off                    17:01     34 files in ``build/handoff/``, both levels SIGNOFF
                                      PASS
release runs                17:00,    ``SIGNOFF PASS dbf_tile: 30 passed``,
                            17:05     ``SIGNOFF PASS covey_dbf: 31 passed``
==========================  ========  =====================================================

3 Sign-off figures (top; the tile's database and figures are those of run 054)
=============================================================================

Setup +0.156 ns (func, slow; run 058: +0.048 ns), hold +0.100 ns (func,
fast; run 058: +0.088 ns), power 159.93 mW, IR drop 0.381 % (run 058:
0.369 %); the rest in ``runs/signoff.csv``, written by the whole runs'
``--record``. Excerpts: ``doc/reports/covey_dbf_timing.txt`` and
``doc/reports/dbf_tile_timing.txt``; picture: ``doc/images/covey_dbf_final.png``;
``doc/timing_checks.rst``; all from this run.

4 The project's own checks (``make -k checks``)
===============================================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    clock skew 0.508 ns (slow) and 0.303 ns (fast)
                                                   against 0.6 ns, insertion 3.306 ns (slow) against
                                                   4.6 ns (run 059: 0.672 ns, run 058: 0.525 ns);
                                                   setup +0.156 ns (func, slow), hold +0.097 ns
                                                   (func, fast) and +0.068 ns (shift, fast), beam
                                                   outputs +0.127 ns (hold, fast); the divider,
                                                   left out, at 0.288 ns
``check-timing-report``                    pass    every gating, recovery and removal check met
``check-boundary``                         pass    1,459 pins judged, each within 0.050 ns: worst
                                                   0.046 ns (shift hold, slow, ``elem_q[15]``,
                                                   pessimistic), setup 0.019 ns (func, slow);
                                                   port-budget reference offsets (not judged) up to
                                                   0.104 ns (func, slow), 0.110 ns (func, fast),
                                                   0.169 ns (shift, slow), 0.082 ns (shift, fast)
``check-antenna``                          pass    the strict deck: 0 items on 0 gates
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    top global-route overflow 0
``check-final-tile``, ``check-final-top``  pass
``check-tests``                            pass    every bad input fails its check
=========================================  ======  ================================================

Skew by its ends (slow): earliest ``u_control.u_axi_slave.axi_rdata[1]``
(``clk_cfg``) at 2.798 ns, latest ``u_control.g_tile[1].u_tile_ctrl.settle[0]``
(``clk_sample``) at 3.306 ns.

5 Notes
=======

- The reference offsets are how far sign-off's port budgets at the top,
  which count from the mean clock arrival over the top's registers only,
  lie from budgets counted over every register of the flat design. Flat
  timing (``check-flat``) times the flat design with its own mean and
  passes.
- The skew's margin is 0.092 ns; runs 058 and 059 show that a change of
  the tile's views moves both ends of the tree by about 0.07 ns, since the
  top's placement is timing-driven.
