Run 052: The ECO Round's Repeaters, Branch Clock Pins and Hold Cells from Fast-Corner Readings
==============================================================================================

1 Build
=======

A clean checkout of ``main`` (in a folder of its own) with ``build/`` linked
to an empty folder on a new machine (the build folders of earlier sessions
were gone) ran ``make -k -j2 signoff-tile top-route`` at commit a78b998, at
the pinned thread counts of the flow (eight flow threads, twelve for the
top's detailed routing, ``SIGNOFF_JOBS=6``), from 15:06:

- The tile's final database has the same SHA-256 as in runs 045 to 051
  (``1fea5574...``), and its whole run (15:30 to 16:49) ended in
  ``SIGNOFF PASS dbf_tile: 30 passed`` (not applicable: frozen, rebuilt,
  levels, faults) with the figures of run 050: setup +0.377 ns, hold
  +0.092 ns, 18,038 synthesized cells.
- The top's database after global routing has the same checksum as in run
  051 (``f981d298...`` in the flow's log table), so the top's routed
  database before its ECO round is run 051's.

The top's GDS stage, which holds the ECO rounds, was then run again at the
commits below as ``make top-gds top-abstract`` in the same checkout, the
stages before it unchanged in content (``runs/dev/052/start2.sh``):

=========  ==================================================================
Commit     What happened
=========  ==================================================================
40658d2    Started 16:05 with two func rounds; stopped by hand in the first
           round's detailed routing once the clock pin of review L21 was
           traced to the tree stage (Section 2)
df6ff58    Stopped at the first round's placement check (``DPL-0033``): the
           clock buffers that it gave the registers on branch nets were left
           off the site grid, since ``eco.tcl`` holds every cell that existed
           before its own count of changes
69c461a    Stopped at the end of the first round (``FLW-0994``, 57 minutes,
           one pass of its first detailed routing 36 minutes): the new clock
           buffers' output nets were made before the round's incremental
           global routing starts, so no route was made for them
7188142    The stage of this run, from 17:44, one func round: the registers
           move to the nearest leaf with room instead, and the second round
           is left out of the default for its time
=========  ==================================================================

2 Reading run 051's misses on the same database
===============================================

Scratch sessions on the routed top before its round (run 052's
``5_route.odb`` and ``6_final.odb``, which are run 051's) read the three
items of review L21:

- ``wire4222`` is not in the routed database: the round's own
  ``repair_design`` made it, as a ``sg13g2_buf_1`` on a net that the round
  timed on placement estimates. Every ``sg13g2_buf_*`` of the kit shares
  the footprint ``buf``, so footprint matching did not block an upsize; the
  round did not see the miss (+0.204 ns at its worst before its routing).
- ``u_casc.cascade_term[27]`` hangs on ``clknet_5_26_0``, a branch net of
  the tree that drives five leaf buffers and this one register. On
  sign-off's extraction of the routed top (typical corner alone, Liberty of
  that corner) its clock pin read 232 ps before the round, 267 ps at the
  slow corner; sign-off read 235 ps after it in run 051. The tree stage,
  not the round, left it. Thirteen registers hang on branch nets; the
  others read 45 to 135 ps (typical).
- The first round's fast-corner readings (``eco_port_hold.tcl``, one mode
  a session) found the beam outputs at -0.009 to +0.133 ns of func hold
  before ``clk_beam``'s port buffer moved, ``u_casc.parity`` at -0.031 ns
  of shift hold and seven first stages of the cascade count synchronizer
  at -0.031 to +0.021 ns.

3 Whole and release sign-off runs
=================================

.. code-block:: text

   signoff run -j 6 signoff/dbf_tile.toml                  (start 1, 15:30 to 16:49)
   SIGNOFF PASS dbf_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run --release -j 4 signoff/dbf_tile.toml        (16:49 to 18:11)
   SIGNOFF PASS dbf_tile: 30 passed

   signoff run -j 6 --record signoff/covey_dbf.toml        (18:37 to 19:37)
   OPEN  electrical   slew/func and shift/slow: chain_244577/A, ANTENNA_174/A 2.919 ns (at most 2.507)
   OPEN  slack        setup/func/slow: -0.15134 ns, u_sum.g_tile[1].scale_held[5] to u_sum.g_tile[1].sc_i[15], 6 of 4496 endpoints
   FAIL  clocks       pending/*: nothing fails under the pending row covey_dbf:clocks: remove the row
   SIGNOFF FAIL covey_dbf (not signed off): 27 passed; failed: clocks; open: slack, electrical

The tile's whole run was not recorded in ``runs/signoff.csv`` (start 1 ran
without ``--record``); its figures are those of run 050. In the top's run
every hold item passes: func hold +0.078 ns (fast), output hold at the beam
outputs +0.078 ns (fast, ``beam_valid``), shift hold +0.074 ns (fast) and
+0.019 ns over all its items; output setup +0.894 ns. The clocks item
passes (2,000 clock pins; slew 120 ps at most, at ``u_clock.cfg_divider``)
and fails only on run 051's pending row, which is now removed. DRC with the
kit's extra rules, LVS, equivalence, gate-level simulation, bench,
coverage (99.7 % of lines, 98.0 % of branches), mutants (90 %, survivors 9,
23, 30; control 100 %), IR drop (0.388 %) and the goals pass.

The setup miss: ``u_sum.g_tile[1].scale_held[5]`` drives 235 fF (0.83 ns),
and the last gate, ``_20697_`` (``sg13g2_xnor2_1``), drives 83 fF to the
endpoint 276 um away (0.91 ns), a distance that the routed database had
before the round. The round read the path at +0.204 ns (its worst, three
endpoints under its 0.3 ns margin). On sign-off's extraction before the
round the register's net had 157 fF, after it 197 fF: the round upsized the
buffer that it drives (``fanout2166``, ``sg13g2_buf_2`` to ``buf_8``), and
the net was routed again. The round's log shows ``EST-0027`` (no estimated
parasitics, wire-load models) for the nets that it makes. The rest of the
difference was not traced.

The electrical miss: ``tile_rdata[11]`` is driven by ``u_tile0``'s
``acc_rdata[11]``; the round's head buffer for that net (``chain_244577``)
was placed at the tile's centre (x = 808.8 um), 780 um from the pin, since
``chain_pin_xy`` took a block's centre for its pins. Commit 7196256 takes
the pin's place; a scratch session on this build's routed top put the head
buffer at the pin. It has not been built.

The top's release run (``signoff run --release -j 4 signoff/covey_dbf.toml
--out build/signoff/covey_dbf_release``, 18:37 to about 20:05) ended in
``SIGNOFF FAIL covey_dbf (not signed off): 28 passed; failed: slack,
clocks, electrical`` with the figures of the whole run (clocks on the same
pending row); DRC passed with the release bars.

4 The project's own checks
==========================

Run after the top's whole run (``runs/dev/052/start2.sh``):
``check-reset`` and ``check-reset-netlist`` pass; ``check-scan`` passes (7
chains, 168 samples); ``check-abstract``, ``check-grt`` (overflow 0),
``check-final-tile`` and ``check-final-top`` pass; ``check-antenna`` (the
strict deck) passes on this GDS; ``check-tests`` passes.
``check-flat`` fails: func setup -0.423 ns (slow), shift hold and ``rst_n``
removal -0.055 ns (slow) and -0.101 ns (fast), skew 1.049 ns (slow) and
0.575 ns (fast) against 0.6 ns; insertion 3.375 ns (slow) passes, func hold
passes (+0.043 ns fast), the beam outputs at +0.044 ns (fast; run 051:
-0.066 ns). ``check-boundary`` fails: up to 0.474 ns (shift hold, slow,
element inputs), 1,250 pin differences above 0.050 ns.
``check-timing-report`` fails on the shift-mode ``rst_n`` removal and the
skew (``doc/timing_checks.rst``). ``make handoff`` wrote the hand-off
folder with the verdicts ``dbf_tile SIGNOFF PASS`` and ``covey_dbf SIGNOFF
FAIL``.

CI (``.ci/run`` from a clean clone with an empty HOME) passed at 69c461a
and at 7188142, 13 of 13 steps each.
