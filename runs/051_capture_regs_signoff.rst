Run 051: Cascade Read Capture Registers beside the SRAM, and Both Levels from an Empty Build Folder
===================================================================================================

1 Trials of the capture register block
======================================

Review L19 left the top's whole run of run 050 failing on one class: the
cascade SRAM's read data into its capture registers ``u_casc.word_cr``,
which the placer had put up to 1,400 um east of the SRAM's read data pins.
The trial of run 050 (record 050, Section 9) had spread the registers along
the whole 700 um of the pin edge in two rows; its hold repair stopped at
-0.88 ns. That miss was read first, on the trial's database after the clock
tree stage (a scratch timing session, placement parasitics, slow corner):
the path is the ``clk_cfg`` divider ``u_clock.cfg_divider``, clocked at the
root (0.25 ns), into the scan input of ``u_sum.g_tile[3].scale_held[2]``,
its successor on the scan chain, whose leaf is at 3.41 ns. Three delay
cells (1.67 ns) went in before the repair stopped. The same scan hop reads
-2.1 to -2.5 ns before the repair in every build of this record and of run
050, where the repair met it; in the trial the clock tree also came out
later (13 to 15 long clock nets given repeaters, ``RSZ-0048``; leaves up to
4.40 ns), which left it and a few ``clk_cfg`` to ``clk_sample`` hold paths
short.

``flow/scripts/capture_regs_top.tcl`` (sourced from
``clock_root_top.tcl`` before global placement) places the 32 registers
FIRM in one compact block of four rows in the rows nearest the SRAM's pin
edge, below the placement blockage under the SRAM, each with four free
sites for an upsize in place, in the order of their pins. Two positions of
the block were built on copies of run 050's build folder (commit 636f94d's
floorplan), from global placement through the clock tree stage, the
shift-mode hold step and global routing, as the Makefile runs them
(``runs/dev/051/run_trial.sh``), side by side at eight threads each:

==============================================  ==================  ==================  ============
After the clock tree stage, slow corner,        Centred on the      East end at the     Run 050
placement parasitics                            pins (x 286 to      pins' east end
                                                436 um)             (x 560 to 710 um)
==============================================  ==================  ==================  ============
Rebuffer cells stripped (``FLW-0987``)          450                 179                 32
clk_sample setup after the tree (ns)            -0.92               +0.18               -0.23
clk_sample hold after the tree (ns)             -0.99               +0.05               +0.04
Hold endpoints before the repair                557                 222                 157
Long clock nets given repeaters (``RSZ-0048``)  13                  0                   0
SRAM read clock arrival (ns)                    4.61                3.35 (global route) 3.26
==============================================  ==================  ==================  ============

With the east end, global routing ended with no overflow and no antenna
violation after its repair, and a scratch timing session on its database
(global route parasitics, both corners, the stage's own constraints) read
the cascade read path at +0.523 ns; the same session on run 050's global
route database read it at -0.030 ns. The worst ``clk_sample`` setup and
hold paths in that session (-0.48 and -0.52 ns at the slow corner, the
``u_sum`` scale paths and ``clk_cfg`` to ``clk_sample`` crossings) read
-0.59 and -0.44 ns on run 050's database by the same session, in which
those classes were met at sign-off; the session reads the clock
uncertainty and derates of the stage's constraints with the flow's
estimate of global-route parasitics, so its figures compare the two
databases and are not sign-off figures. The centred block was not traced
further: the tree builder gave it a later tree (the SRAM's clock at
4.61 ns) and the repairs did not recover it. Commit eb20218 takes the east
end into the flow.

2 Clean run
===========

A clean checkout of ``main`` (in a folder of its own) with ``build/`` linked
to an empty folder ran ``make -k signoff SIGNOFF_FLAGS=--record`` at the
pinned thread counts of the flow (eight flow threads, twelve for the top's
detailed routing, ``SIGNOFF_JOBS=6``):

=====  ========  ============================================================
Start  Commit    What it did
=====  ========  ============================================================
1      ec6992b   Empty folder, 07:14. Both syntheses, the tile to GDS and its
                 views, the tile's whole run (SIGNOFF PASS), the top to
                 detailed routing. The top's ECO round stopped on
                 ``FLW-0939`` (below), so the top's whole run, the own
                 checks that read it and the hand-off did not run.
2      e5149cb   The top's GDS stage again (``chain_buffers.tcl`` changed),
                 started by hand as ``make top-gds top-abstract``, then the
                 top's whole run (``signoff run -j 6 --record``) with its
                 release run beside it, the own checks and the hand-off as
                 the ``signoff`` target runs them
                 (``runs/dev/051/start2.sh``). The tile's whole run of start
                 1 stood: its GDS and views did not change, and the
                 ``signoff`` target would have run it again for 75 minutes.
=====  ========  ============================================================

The tile's final database has the same SHA-256 as in runs 045, 049 and 050
(``1fea5574...``), and its whole run gave the same figures as run 050
(setup +0.377 ns, hold +0.092 ns, 18,038 cells). The top's databases after
the clock tree stage and after global routing have the same checksums as
the east-end trial of Section 1 (``795f0b74...`` and ``f981d298...`` in the
flow's log table), so the trial's figures are this build's.

Detailed routing of the top ended with no violation after its sixth pass,
in 28 min 38 s at twelve threads. The ECO round of start 1 sized 129 cells
in its setup repair (worst slack after it +0.204 ns on the round's own
parasitics, three endpoints under its 0.3 ns margin) and inserted 86 hold
buffers, and then stopped: a net over its slew limit was named
``tile_rdata[11]`` by the timer, and the database keeps the brackets of
that flattened bus bit escaped (``tile_rdata\[11\]``), which
``chain_find_net`` did not try (``FLW-0939``). Run 050 had no bus bit among
those nets. Commit e5149cb looks the name up in that form too; a scratch
session found the net by either spelling on this build's routed database
and still stopped on a name that is not there.

3 Whole sign-off runs
=====================

.. code-block:: text

   signoff run -j 6 --record signoff/dbf_tile.toml      (start 1)
   SIGNOFF PASS dbf_tile: 29 passed; setup +0.377 ns, hold +0.092 ns (as run 050)

   signoff run -j 6 --record signoff/covey_dbf.toml     (start 2, 10:05 to 11:00)
   FAIL  electrical   slew/func and shift/slow: chain_214500/A 2.848 ns (at most 2.507)
   FAIL  slack        setup/func/slow: -0.33185 ns, u_sum.g_tile[0].sc_i[3] to u_sum.p01_i[22], 8 of 4496 endpoints
                      output_hold/func/typ: -0.002369 ns, beam_q[9], 1 of 80
                      output_hold/func/fast: -0.040514 ns, beam_q[9], 19 of 80
                      hold/shift/fast: -0.016284 ns, u_casc.u_sync_parity.stage2 to u_casc.parity, 2 endpoints
   FAIL  clocks       slew/func and shift/typ: 234.99 ps (at most 150), u_casc.cascade_term[27]/CLK
   SIGNOFF FAIL covey_dbf (not signed off): 27 passed; failed: slack, clocks, electrical

Every other item passed, DRC (2,625 s), LVS, equivalence, gate-level
simulation, bench, coverage, mutants (survivors 9, 23, 30), IR drop and the
goals. No path of the cascade read class of run 050 (L19) is among the
misses. The worst setup path runs through ``wire4222``, a ``sg13g2_buf_1``
wire repeater driving 183 fF at a 1.16 ns slew (design review L21); the
other misses were read from the run's summary only and were not traced.

4 Release runs
==============

``signoff run --release -j 4 signoff/dbf_tile.toml --out
build/signoff/dbf_tile_release`` (09:44 to 10:51): SIGNOFF PASS, 30 passed.
``signoff run --release -j 4 signoff/covey_dbf.toml --out
build/signoff/covey_dbf_release`` on start 2's database: SIGNOFF FAIL, 28
passed; failed slack, clocks and electrical with the same figures as the
whole run; DRC passed with the release bars.

5 The project's own checks
==========================

Run after the top's whole run (``runs/dev/051/start2.sh``):
``check-reset`` and ``check-reset-netlist`` pass; ``check-flat`` fails
(func setup -0.557 ns slow, beam output hold -0.066 ns fast, shift hold
and ``rst_n`` removal -0.037 ns slow and -0.094 ns fast, skew 1.033 ns slow
and 0.571 ns fast, insertion 3.381 ns); ``check-boundary`` fails (0.472 ns,
1,256 differences above 0.050 ns); ``check-scan``, ``check-abstract``,
``check-grt``, ``check-final-tile``, ``check-final-top`` (17 synchronizer
pairs) and ``check-tests`` pass; ``check-antenna`` (the strict deck) passes
on this GDS (19 min 24 s, 4 threads); ``check-timing-report`` fails on the
shift-mode ``rst_n`` removal and the skew. ``make handoff`` wrote 34 files
with the verdicts ``dbf_tile SIGNOFF PASS`` and ``covey_dbf SIGNOFF FAIL``.
CI passed from a clean clone with an empty HOME at e5149cb (13 of 13 steps,
33 minutes).
