Run 054: The Release Build, make -k signoff from an Empty Build Folder
=====================================================================

1 Build
=======

A clean clone of ``main`` at commit 5af7e10, with ``build/`` linked to an
empty folder on a new machine (the build folders of earlier sessions were
gone with their machine), ran ``runs/dev/054/start.sh`` from 01:47:
``make -k signoff SIGNOFF_FLAGS=--record`` at the pinned thread counts of
the flow (eight flow threads, twelve for the top's detailed routing,
``SIGNOFF_JOBS=6``, ``CHECK_JOBS=3``), with each level's release run
beside it (``signoff run --release``, three jobs for the tile, four for the
top), the tile's once its whole run had ended, the top's once its GDS stage
and the tile's whole run had ended. The inputs of every stage are those of
run 053's last build (commit 943b7f0; 5af7e10 adds documents and the start
script only).

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   01:59     final database ``1fea5574...``, the same SHA-256 as
                                      runs 045 to 053
top to global routing       02:04     ``4_1_cts`` ``795f0b74...`` and ``5_1_grt``
                                      ``f981d298...`` in the flow's log table, as in runs
                                      051 to 053
top detailed routing        02:17     no violation
top GDS stage               02:42     two func rounds (``TOP_ECO_MODES="func func_2"``);
                                      final database ``c9bf6e3e...``, the same SHA-256 as
                                      run 053's
tile whole run              02:42     ``SIGNOFF PASS dbf_tile: 29 passed`` (not applicable:
                                      frozen, rebuilt, levels, faults, record)
top whole run               03:13     ``SIGNOFF PASS covey_dbf: 30 passed`` (not applicable:
                                      frozen, rebuilt, faults, record)
own checks, report,         03:22     Section 3; ``make signoff`` exits 2 on the own checks
hand-off                              that fail
==========================  ========  =====================================================

The record item was not applicable in both whole runs because
``--record`` writes the figures to ``runs/signoff.csv`` (16 for the tile,
18 for the top) instead of comparing them. The first round of the top's
GDS stage put 4 setup buffers beside weak drivers (``_00584_`` into
``u_sum.g_tile[1].sc_i[15]``, ``_00511_``, ``_03018_``, ``_00046_``), the
second 1 (beside ``u_sum.g_tile[1].scale_held[5]``), as in run 053.

2 Whole sign-off runs
=====================

==========================================  ==================================  ===================================
Figure                                      Tile (``dbf_tile``)                 Top (``covey_dbf``)
==========================================  ==================================  ===================================
verdict                                     SIGNOFF PASS, 29 passed             SIGNOFF PASS, 30 passed
setup, worst                                +0.377 ns (func, slow)              +0.0696 ns (func, slow),
                                                                                ``u_sum.g_tile[1].scale_held[2]``
                                                                                into ``u_sum.g_tile[1].sc_i[21]``
hold, worst                                 +0.092 ns (fast)                    +0.048 ns (shift, fast),
                                                                                ``u_casc.wcnt_gray[3]`` into
                                                                                ``u_casc.u_sync_count.stage1[3]``
func hold, fast                             +0.092 ns                           +0.087 ns
output hold (fast)                          n/a                                 func +0.094 ns (``axi_rvalid``),
                                                                                beam outputs +0.122 ns, shift
                                                                                +0.061 ns (``axi_rdata[1]``)
clock slew, worst                           n/a                                 113 ps
port skew of ``clk_scan`` (shift)           n/a                                 0.846 ns against 1.2 ns
static IR drop                              0.098 % of VDD                      0.387 % of VDD
cells (buffers and ties aside)              17,206                              16,135 besides the four tiles
outline                                     837,346 um2                         4,198,522 um2
power                                       30.34 mW                            159.82 mW (the tiles at 30.34 mW
                                                                                each)
mutants caught                              100 %, control 95 % (survivor 109)  90 % (survivors 9, 23, 30),
                                                                                control 100 %
coverage                                    100 % lines, 100 % branches         99.7 % lines, 97.95 % branches
==========================================  ==================================  ===================================

Short excerpts of both runs' timing reports are in ``doc/reports/``
(``make report-excerpts RUN=054 COMMIT=5af7e10``).

3 The project's own checks
==========================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles of the
                                                   release, on the RTL and on both final netlists
``check-flat``                             fail    clock skew 1.048 ns (slow) against 0.6 ns, from
                                                   ``u_reset.u_sync_tile2.stage1`` (2.296 ns) to
                                                   ``u_control.g_tile[1].u_tile_ctrl.settle[0]``
                                                   (3.343 ns); 0.569 ns (fast) passes; insertion
                                                   3.343 ns (slow) passes. Setup +0.070 ns (func,
                                                   slow), hold +0.087 ns (func, fast) and +0.048 ns
                                                   (shift, fast), beam outputs +0.122 ns (hold,
                                                   fast); recovery, removal and gating met in both
                                                   modes at both corners, ``rst_n`` removal in shift
                                                   mode +0.739 ns (slow) and +0.243 ns (fast)
``check-boundary``                         fail    up to 0.455 ns (shift hold, slow, element
                                                   inputs), 1,161 differences above 0.050 ns
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``                         pass    tile pins on their sides
``check-grt``                              pass    0 overflow
``check-antenna``                          fail    6 items on 2 gates: the ``D`` input of
                                                   ``u_sum.g_tile[2].scale_held[4]`` on ``net4592``
                                                   (driven by the repeater ``wire4594``), cumulative
                                                   ratio 200.9 against 200, 150.7 of it on Metal4,
                                                   no diode (8 min 5 s, 4 threads)
``check-final-tile``, ``check-final-top``  pass    0 failures; 1,994 scan flops on 7 chains, 17
                                                   synchronizer pairs on one leaf, side by side
``check-tests``                            pass    every bad input fails its check
``check-timing-report``                    fail    the flat skew of 1.048 ns alone; gating, recovery
                                                   and removal met (``doc/timing_checks.rst``)
=========================================  ======  ================================================

The flat timing of this build meets every path that crosses a tile
boundary in both modes at both corners. Against run 052's reading (on the
kit's ``libs.ref`` Liberty, run record 053, Section 3), the shift-mode
``rst_n`` removal at ``u_reset.u_sync_sample`` now passes: the second
round's three delay cells on each stage's ``RESET_B`` (run 053) and the
platform's Liberty together give +0.243 ns at the fast corner. The ends of
the flat skew are a tile reset synchronizer's first stage, which sits in
the clock root cluster, and a tile-control register on a late leaf of
``clk_sample`` (design review L2).

A scratch session of flat timing (func, slow), a copy of
``scripts/flat_timing.tcl`` that also wrote each sink's arrival, read the
6,550 sinks of the skew group by where they lie (late arrival from the
``clk_sample`` port):

=============================================  =====  ===============
Sinks                                          Count  Arrival (ns)
=============================================  =====  ===============
tile reset synchronizers (root cluster)        8      2.296 to 2.427
``clk_cfg`` registers (``u_regs``,             303    2.452 to 2.613
``u_axi_slave``, ``u_sync_cfg``)
tiles 1 and 2 (registers and SRAMs)            2,562  2.715 to 2.941
tiles 0 and 3 (registers and SRAMs)            2,562  2.852 to 3.087
the top's ``clk_sample`` registers and the     1,115  2.949 to 3.344
cascade SRAM
=============================================  =====  ===============

The spread is not one outlier: the ``clk_cfg`` tree as a whole is 0.3 to
0.9 ns earlier than the top's ``clk_sample`` registers, the root-cluster
synchronizers 0.9 ns earlier, and tiles 1 and 2 against the top's
registers alone span 0.63 ns. Meeting 0.6 ns takes a rebalancing of the
top's tree: about 0.3 ns more on ``clk_cfg`` (the flow's ``TOP_CFG_STAGES``,
4 today), about 0.45 ns more on the tile reset synchronizers
(``TOP_SYNC_STAGES``, 13 today at about 0.155 ns a stage, so three more)
and a little on tiles 1 and 2 (``TOP_TILE_STAGES``, 6 7 6 5 today). The same scratch sessions read the margins that this
would spend: from ``clk_cfg`` to ``clk_sample``, setup +0.340 ns (slow,
``u_control.u_regs.seq_len[1]`` into
``u_control.u_sequencer.position_after[2]``) and hold +0.087 ns (fast,
``u_control.u_axi_slave.address[11]`` into
``u_control.u_access.reload[0]``), and the tile reset release into tile 3,
+0.536 ns of setup in sign-off's run and +0.712 ns of recovery flat (slow).
A later ``clk_cfg`` of 0.3 ns takes the first two to about +0.04 ns and
below zero, and a later synchronizer clock of 0.45 ns the third to about
+0.09 ns, so the change needs the repair of those paths with it. It was
not built.

The strict antenna deck's net was read in OpenROAD on the final database:
its checker gives the Metal5 cumulative ratio as 199.95 against 200 (the
deck 200.9), so the router's antenna round had no violation to repair;
``repair_antennas -ratio_margin`` at 1, 5 and 10 on that database found no
violation either.

``make handoff`` wrote the hand-off folder with the verdicts ``dbf_tile
SIGNOFF PASS`` and ``covey_dbf SIGNOFF PASS``; ``make signoff`` then exited
with status 2 for the three own checks that fail and the report.

4 Release runs
==============

Both release runs read the same checkout and databases as the whole runs,
in folders of their own (``build/signoff/dbf_tile_release`` and
``build/signoff/covey_dbf_release``):

- the tile's (02:42 to 03:30, three jobs): ``SIGNOFF PASS dbf_tile: 30
  passed`` (not applicable: frozen, rebuilt, levels, faults); its record
  item compared 18 figures with ``runs/signoff.csv`` and passed;
- the top's (02:42 to 03:30, four jobs): ``SIGNOFF PASS covey_dbf: 31
  passed`` (not applicable: frozen, rebuilt, faults); DRC with the release
  bars passed, and its record item compared 20 figures and passed.

5 CI
====

``.ci/run`` from a clean clone of commit 5af7e10 with an empty HOME passed
13 of 13 steps (01:49 to 02:17, beside the build).
