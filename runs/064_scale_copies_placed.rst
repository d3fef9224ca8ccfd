Run 064: Top Sum Scale Copies Placed Beside Their Products
==========================================================

1 Changes
=========

Over run 063 (run record 063), three commits change the top's flow; the
RTL, the constraints and the tile are those of runs 061 to 063:

- Commit b6e550f moves each of the top sum's 32 scale copies
  (``u_sum.g_tile[t].scale_held``) to the median of its loads' centres
  after global placement, before the chains are stitched by location
  (``place_scale_top.tcl``, sourced by ``scan_stitch_top.tcl``); detailed
  placement then legalizes them. Run 063's one setup miss (-0.080 ns,
  ``u_sum.g_tile[3].scale_held[7]`` to ``sc_i[22]``, func, slow) spent
  1.27 ns on the copy's Q net: the placer, which is not timing-driven on
  this kit once the scan flops are in, had left the copy in the north band
  at y 2276 um beside the ``clk_cfg`` register that feeds it, 1,300 um from
  its 26 loads, and tile 1's ``scale_held[1]`` lay in the band too (+0.053
  ns in run 063). ``tests/test_place_scale.sh`` checks the move on a small
  block and stops on three bad inputs; CI runs it.
- Commits aa5046c and df867d7 mend the first ECO round's choice of a leaf
  for the forwarded clock's port buffer (``forward_from_earliest`` in
  ``chain_buffers.tcl``). In this run's tree each of the ten leaves that
  clock the beam registers drove eight loads, and the ``clk_beam`` port
  buffer hung on one of them as a ninth; the round kept it there and
  ``relieve_clock_fanout``, which keeps the data registers in place,
  stopped on FLW-0935 (one load over the limit of eight, none movable).
  The present leaf now has room only if it is not over the limit with the
  buffer, and where no leaf of the registers has room the buffer goes one
  stage up, on the net that drives the earliest leaf's buffer (FLW-0735),
  where the data registers are clocked one stage after the forwarded clock.

Commit 8f1b585 adds ``tests/test_mutant_reset.sh`` (Section 5), which
changes nothing that the build reads.

2 Build
=======

A checkout of commit b6e550f, with ``build/`` linked to a folder that held
a copy of run 063's build folder (the tile's stages up to date, its final
database ``c795ea2f...`` and GDS ``57f217bc...``, those of runs 062 and
063), ran the steps of ``runs/dev/064/steps.sh``. The top's synthesis and
floorplan were up to date and did not run (``1_synth.odb`` is that of run
063); its placement ran again from global placement, where
``place_scale_top.tcl`` moved the 32 copies by 157 to 2,054 um
(``u_sum.g_tile[3].scale_held[7]`` by 2,054 um to the median of its 26
loads). At the clock tree stage the flow read the slow corner's
``clk_sample`` slack at +0.20 ns (run 063: -0.23 ns); global route had no
overflow. Detailed routing took 25 minutes.

The GDS stage stopped twice in its first ECO round on FLW-0935, at commit
b6e550f and at aa5046c (Section 1), and ran through at df867d7. The first
round moved the ``clk_beam`` port buffer to
``clknet_5_14_0_clk_sample_trunk_net_83337_regs`` (1.122 ns), put 11
recovery-path buffers, 15 chain buffers and 32 near-limit diodes in and
added or resized 348 cells; the three rounds read the slow corner's
``clk_sample`` setup before their repairs at -0.91, -0.09 and +0.06 ns on
sign-off's extraction (run 063: -0.47, -0.18 and -0.09 ns).

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
tile whole run                 ``SIGNOFF PASS dbf_tile: 29 passed`` on GDS
                               ``57f217bc...``; setup +0.248 ns, hold +0.106 ns
tile release run               ``SIGNOFF PASS dbf_tile: 30 passed``
top GDS stage (three rounds)   final database ``c66f887a...``, GDS ``2daff777...``
top whole run                  ``SIGNOFF PASS covey_dbf: 30 passed``
top release run                ``SIGNOFF PASS covey_dbf: 31 passed``
=============================  ==========================================================

The top's first whole and release runs, started on commit df867d7, read
setup met and failed the slack item only because ``signoff/pending``
still held run 063's setup row (``nothing fails under the pending row
... remove the row``); both were stopped, the row was removed (commit
3f66ec7) and both ran again from the start.

3 Sign-off figures
==================

Both levels end in SIGNOFF PASS in their whole and release runs. The
top's whole run passes every item, DRC with the kit's extra rules, LVS
with the tiles judged by the tile's whole run on the same GDS, levels,
equivalence, gate-level simulation, bench, coverage, mutants, antenna,
clocks, slack, electrical, IR drop and the goals among them. Its worst
setup path is now tile 0's scale product:

::

  pass setup/func/slow_1p08V_125C: 0.05107 ns (at least 0),
    u_sum.g_tile[0].scale_held[4]$_DFF_PN0_/Q to
    u_sum.g_tile[0].sc_i[22]$_DFF_PN0_/D

Tile 3's path of run 063 is no longer among the slow corner's worst
paths of ``clk_sample``.

================================  ==================  ==================
Item (func unless named)          Run 063             Run 064
================================  ==================  ==================
setup, slow                       -0.080 ns (3)       +0.051 ns
hold, fast                        +0.029 ns           +0.047 ns
                                  (``axi_rdata[30]``) (``axi_rdata[25]``)
recovery, slow                    +1.049 ns           +1.616 ns
removal, fast                     not read here       +0.420 ns
shift setup (``scan_en``), slow   not read here       +12.490 ns
shift hold, fast                  +0.058 ns           +0.083 ns
IR drop, VDD                      not read here       0.402 %
power (typical, workload)         159.593 mW          159.481 mW
mutants caught (top)              28 of 30 (93.3 %),  28 of 30 (93.3 %),
                                  control 20 of 20    control 20 of 20
coverage, lines and branches      99.75, 98.03 %      99.75, 98.03 %
================================  ==================  ==================

The surviving mutants are 23 and 30, as in run 063.

4 The project's own checks
==========================

The checks on the flow's outputs ran once the GDS stage had ended, flat
timing and the boundary comparison once the whole run had written its
extraction, and the rest once it had ended.

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    setup +0.051 ns (func, slow), hold +0.047 ns
                                                   (func, fast) and +0.051 ns (shift, fast); clock
                                                   skew 0.532 ns (slow) and 0.344 ns (fast)
                                                   against 0.6 ns, insertion 3.253 ns (slow); beam
                                                   outputs setup +2.627 ns, hold +0.198 ns (fast)
``check-boundary``                         pass    1,508 pins judged, each within 0.050 ns (worst
                                                   0.048 ns, ``u_tile0/elem_q[16]`` hold); reference
                                                   offsets (not judged) up to 0.352 ns (func, slow)
``check-antenna``                          pass    the strict deck: 0 items on 0 gates
``check-scan-enable``                      pass    1,280 pins (tile), 2,055 pins (top), none
                                                   untimed; top worst setup +12.976 ns, hold
                                                   +0.662 ns (slow)
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    global route overflow 0
``check-final-tile``, ``check-final-top``  pass    channels 18.9 um and blocked
``check-tests``                            pass    every bad input fails as expected
``check-timing-report``                    pass    ``doc/timing_checks.rst`` from this run
=========================================  ======  ================================================

The skew's ends (slow): earliest ``u_reset.u_sync_tile0.stage1`` at
2.721 ns, latest ``u_sum.g_tile[3].ts_i[2]`` at 3.253 ns; the margin to
0.6 ns is 0.068 ns (run 063: 0.024 ns).

``make handoff`` wrote the hand-off folder with both levels at SIGNOFF
PASS.

5 Notes
=======

- ``signoff/pending`` holds no row: the setup row was removed before the
  whole runs (the command asked for it), and the flat timing row once
  ``check-flat`` passed.
- The top's setup margin is 0.051 ns and its worst hold 0.047 ns; the
  boundary comparison's reference offsets grew from 0.177 ns (run 063) to
  0.352 ns (func, slow), which it reports and does not judge.
- The top's mutant 30 (``shadow_issued`` never reset) survives again.
  ``tests/test_mutant_reset.sh`` (commit 8f1b585) proves with SymbiYosys
  and ABC's PDR that the mutated ``dbf_tile_ctrl`` drives every output as
  the RTL does under any inputs after a reset, from any start (5 s), and
  that a copy which also skips the clear on restart from STOPPED gives a
  counterexample; no bench run can catch the mutant.
- Run 064 was built from a copy of run 063's build folder, not from an
  empty one, so it is not a release. ``runs/dev/064/steps.sh`` gives its
  steps; a clean ``make -k signoff`` at commit 3f66ec7 runs them from an
  empty folder, which was not run in this session.
