Run 050: Both Levels from an Empty Build Folder with Their Whole Sign-Off Runs
==============================================================================

1 Run
=====

A clean checkout of ``main`` (in a folder of its own) with ``build/`` linked
to an empty folder ran ``make -k signoff SIGNOFF_FLAGS=--record``, at the
pinned thread counts of the flow (eight flow threads, twelve for the top's
detailed routing, ``SIGNOFF_JOBS=6``). It was started three times on the same
build folder. Each stage runs again only when the content of its inputs
changes (stage hashes), so the second and third starts took on from the
stage that a commit changed, and the stages before it are those that the
first start built from the empty folder:

=====  ========  ============================================================
Start  Commit    What it did
=====  ========  ============================================================
1      d8b253a   Empty folder. Both syntheses, the tile to GDS and its views,
                 the top to detailed routing. Stopped by hand during the
                 top's detailed routing, once the clock tree stage's log had
                 been read (Section 2).
2      c91bc90   The top from its clock tree stage (``post_cts_top.tcl``
                 changed) through detailed routing; the tile's whole run
                 (SIGNOFF PASS). The top's ECO round stopped on ``FLW-0935``
                 (Section 3).
3      636f94d   The top's GDS stage again (``chain_buffers.tcl`` changed),
                 the tile's whole run again, the top's whole run after it,
                 the project's own checks and the hand-off. The checkout was
                 moved on to e833667 during the ECO round; that commit
                 changes only ``signoff/pending`` (the ``covey_dbf:slack``
                 row of run 048 removed), which no stage reads.
=====  ========  ============================================================

The tile's final database has the same SHA-256 as in runs 045 and 049
(``1fea5574...``): the tile build repeats exactly from an empty folder.

2 Clock tree stage of the top (review L17)
==========================================

In start 1, the clock tree stage stripped the 32 rebuffer cells that its
setup repair had strung in runs of four or more (``FLW-0987``), and the
second setup repair, with buffering allowed, strung a new run of 34
(``rebuffer3614`` to ``rebuffer3647``) on the same paths. After the stage's
hold repair and legalization the worst path read -0.786 ns at the slow
corner on placement parasitics, ``u_sum.g_tile[3].scale_held[5]`` to
``u_sum.g_tile[3].sc_q[7]``, against -0.23 ns in run 047. Commit c91bc90
makes the second repair size, swap pins and remove buffers only. In start 2
the stage stripped 32 cells and left none (``FLW-0988``), and the slack
after the tree was as in run 047:

.. code-block:: text

   [INFO FLW-0987] 32 rebuffer cells in chains after the clock tree repair
   [INFO FLW-0988] 0 rebuffer cells in chains after the second repair
   slack after clock tree repair, corner slow:  clk_sample -0.23 (setup), +0.04 (hold)
   global route: 0 overflow (Max H / Max V / Total), total negative slack -2.36 ns
   detailed route: 14,040 violations after the first pass, 0 after the sixth, 37 min 40 s at 12 threads

3 ECO round of the top (review L18)
===================================

Start 2's round stopped before any repair: ``clk_beam``'s port buffer was
moved to the earliest leaf of the beam registers, which already clocked eight
of them, and the fanout relief, which keeps the data registers on their
leaves, found nothing to move (``FLW-0935``). Commit 636f94d takes the
earliest leaf with room under the limit. In start 3 both forwarded clocks
stayed on the leaves that the tree gave them (``FLW-0989``, ``FLW-0916``);
``clk_beam``'s leaf is 0.018 ns later than the earliest at the fast corner.
The round then ran to its end in 43 minutes:

=================================================  ==================
Step                                               Run 050
=================================================  ==================
Antenna nets ahead of the repair (diodes)          25
Buffers from the design repair                     56 on 110 nets
Setup repair                                       179 resized, 50 pin
                                                   swaps; its worst
                                                   -0.114 ns at
                                                   ``u_casc.word_cr[2]``
                                                   (``RSZ-0062``)
Hold buffers                                       67 (+0.050 ns)
Repeater chain buffers                             66
Cells added or resized, nets routed again          353, 445
Antenna nets after the round's route               14, then 0
=================================================  ==================

4 Whole sign-off runs
=====================

Both whole runs ran in start 3 at commit 636f94d (e833667 checked out), the
tile's first and the top's once it had ended, since the top judges each
tile by the tile's whole run on the same GDS (commit c91bc90 orders them).

.. code-block:: text

   signoff run -j 6 --record signoff/dbf_tile.toml      (1 h 22 min, drc last)
   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=18038 die_area_um2=8.3735e+05 ... setup_slack_ns=0.37686 hold_slack_ns=0.091963 timed_endpoints=8184

   signoff run -j 6 --record signoff/covey_dbf.toml     (58 min)
   PASS  lock, design, size, placement, structure, grid, antenna, crossings,
         lvs (dbf_tile judged by its whole run), equiv, routing, power,
         electrical, parasitics, corners, exceptions, constrained, clocks,
         macros, sdc, ir, bench, coverage, rtl, drc, gatesim, mutants,
         levels, goals
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.13746 ns (at least 0), u_casc.u_buffer.u_macro/B_DOUT[6] to u_casc.word_cr[6]$_DFF_PN0_/D; 11 of 4496 endpoints miss, by 0.6672 ns in all
   figures: ... synth_cells=17293 die_area_um2=4.1985e+06 cell_area_um2=3.3377e+05 power_mw=159.91 setup_slack_ns=-0.13746 hold_slack_ns=0.020691 timed_endpoints=13139 exceptions=10 excepted_endpoints=118
   SIGNOFF FAIL covey_dbf (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The top's whole run passes every item but one for the first time: the
decks (DRC with the kit's extra rules in 3,212 s, LVS), gate-level
simulation, bench, coverage (lines 99.7 %, branches 98.0 %), mutants (90 %
of all, 100 % of control; survivors 9, 23 and 30), IR drop (0.416 % on
VDD), electrical and clocks. Hold is met at every corner in both modes
(+0.021 ns), and so are recovery, removal and gating.

The failing class (design review L19) is the read path of the cascade SRAM
(``u_casc.u_buffer``) into its capture registers ``u_casc.word_cr``. The
SRAM's clock arrives at 3.18 ns (slow), its read data 5.57 ns later, and
nine repeaters then take the data 1.23 ns across the band: the SRAM's read
data pins lie at x = 12 to 710 um, and the placer put the 32 capture
registers at x = 880 to 1,520 um, beside the ``cascade_term`` logic that
they feed. Run 048 had the same class at -0.136 ns behind the L17 paths;
its record named only the worst. Read in scratch timing sessions on the
run's database and extraction (not part of the flow): the capture
registers reach ``cascade_term`` with 5.2 ns to spare, the SRAM's B-port
inputs have 5.5 ns of setup and 0.55 ns (slow) and 0.14 ns (shift, fast)
of hold, and the capture registers' scan inputs 0.15 to 0.26 ns of shift
hold at the fast corner. No other ``clk_sample`` leaf lies within 600 um of
the SRAM's clock pin, whose leaf buffer is 545 um away. A useful-skew delay
on the capture clock would break that shift hold with no shift-mode ECO
round to repair it, and hanging the SRAM's clock higher in the tree would
take the B-port's shift hold below zero; neither was tried. The fix is to
place the capture registers beside the read data pins, with the long wire
behind them, in the next build.

5 The project's own checks
==========================

``make -k signoff`` ran them after the whole runs, on their netlists and
parasitics (``CHECK_JOBS=3``):

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-reset``, ``check-reset-netlist``   pass    20 control bits known 400 cycles after release,
                                                   on the RTL and on both final netlists
``check-flat``                             fail    func setup -0.342 ns (slow), func hold -0.003 ns
                                                   at the beam outputs (fast), skew 1.019 ns (slow)
                                                   and 0.538 ns (fast), insertion 3.214 ns; shift
                                                   met (setup +10.516, hold +0.009 ns); recovery,
                                                   removal and gating met in both modes
``check-boundary``                         fail    up to 0.445 ns (shift hold, slow, element
                                                   inputs), 1,329 differences above 0.050 ns
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``                         pass    tile pins on their sides
``check-grt``                              pass    0 overflow
``check-antenna``                          fail    6 items on 2 gates: ``hold3962`` on the
                                                   ``axi_wdata[25]`` port net, cumulative ratio
                                                   200.05 against 200 (14 min 14 s, 4 threads)
``check-final-tile``, ``check-final-top``  pass    0 failures; 1,994 scan flops on 7 chains, 17
                                                   synchronizer pairs on one leaf, side by side
``check-tests``                            pass    every bad input fails its check
``check-timing-report``                    fail    the flat skew of 1.019 ns; gating, recovery and
                                                   removal met (``doc/timing_checks.rst``)
=========================================  ======  ================================================

The flat skew runs from ``u_reset.u_sync_tile1.stage2`` (2.195 ns) to the
cascade SRAM's clock pin (3.214 ns). The beam output hold of -0.003 ns is
at outputs whose forwarded clock's port buffer sits on a leaf 0.018 ns
later than the earliest, which had no room (L18's fallback); whether that
is its whole cause was not measured. ``make handoff`` wrote 34
files with their manifest to ``build/handoff/``, with the verdicts
``dbf_tile SIGNOFF PASS`` and ``covey_dbf SIGNOFF FAIL``.

6 Release runs
==============

``signoff run --release -j 4 signoff/dbf_tile.toml --out
build/signoff/dbf_tile_release`` ran on this build's tile beside the top's
whole run and ended in SIGNOFF PASS (30 passed; not applicable: frozen,
rebuilt, levels, faults). The top's release run is in Section 8.

7 Times
=======

Clock times are UTC on 2026-12-22. Start 1 (00:33 to 01:27): both syntheses, the tile to GDS and its views,
the top into detailed routing. Start 2 (01:29 to 02:40):
the top's clock tree stage 10 minutes, global routing 3, detailed routing
38; the tile's whole run 1 h 11 min. Start 3 (02:40 to 05:20): the top's GDS
stage 43 minutes, the tile's whole run 1 h 22 min, the top's whole run 58
minutes after it, the own checks 14 minutes, the hand-off 6.

8 The top's release run
=======================

``signoff run --release -j 4 signoff/covey_dbf.toml --out
build/signoff/covey_dbf_release`` started at 05:06 on the same database,
beside the own checks, the CI run and the trial of Section 9. It had not
ended at 06:20, when this record was last written, and the session's end
stops it, so it has no verdict. By then it had printed:

.. code-block:: text

   PASS  lock, size, design, structure, antenna, grid, placement, lvs,
         crossings, equiv, parasitics, electrical, corners, drc (release
         bars, 3,840 s), routing, macros, coverage, bench, power
   N/A   rebuilt, frozen
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.13746 ns (at least 0), u_casc.u_buffer.u_macro/B_DOUT[6] to u_casc.word_cr[6]$_DFF_PN0_/D; 11 of 4496 endpoints miss, by 0.6672 ns in all

Its DRC passed with the release bars on this GDS; run 040's release run had
found off-grid Metal1 pin shapes inside tile 0's outline, which this GDS
does not show. Gate-level simulation, mutants, clocks, IR drop and the goals
had not been reported, so the release verdict of the top is not known, and
with slack failing it cannot be SIGNOFF PASS.

9 Trial: the capture registers beside the SRAM (not part of the flow)
=====================================================================

``runs/dev/050`` placed the 32 capture registers ``u_casc.word_cr`` below
the SRAM's read data pins, FIRM, in the two full rows under the placement
blockage beneath the SRAM, and ran the top's placement and clock tree
stages again on a copy of run 050's build folder (commit bb8ab7d, with the
script sourced from a copy of ``clock_root_top.tcl``). A first attempt put
them in the blockage and stopped in legalization (``DPL-0033``). With the
rows below it, the clock tree stage read, on placement parasitics:

.. code-block:: text

   [INFO FLW-0987] 140 rebuffer cells in chains after the clock tree repair   (run 050: 32)
   [INFO FLW-0988] 0 rebuffer cells in chains after the second repair
   setup repair: final worst +0.114 ns (run 050: -0.213 ns at u_casc.word_cr[1])
   hold repair:  final worst -0.900 ns at u_sum.g_tile[3].scale_held[2]/SCD, 23 cells resized
   slack after clock tree repair, slow: clk_sample setup +0.02 ns (run 050: -0.23 ns), hold -0.88 ns

The read path's setup class is gone there, but the hold repair stopped on a
scan input of the scale registers at -0.90 ns, which run 050 did not have,
and the first setup repair strung 140 rebuffer cells. Neither was traced;
the trial is not in the flow, and its stages were not taken further.
