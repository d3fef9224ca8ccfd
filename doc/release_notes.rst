==========================
Covey-DBF Release Notes
==========================

1 Release 1.0
=============

Covey-DBF 1.0 is the 16-element receive beamformer of a satcom panel ASIC
in IHP SG13G2 at 135 MHz: the top level ``covey_dbf`` with four copies of
the hardened tile partition ``dbf_tile``, nine SRAMs, the cascade
alignment buffer, the beam-state sequencer, an AXI4-Lite slave and the
clock and reset controller, with per-tile clock stop and restart and the
reset distribution.

1.1 Signed off
--------------

Run 054 (run record 054) built both levels from a clean checkout of
commit 5af7e10 into an empty build folder with one ``make -k signoff`` at
the pinned thread counts. The RTL is frozen at commit d6ae4a7; the tag
``v1.0`` adds documents only to the inputs of that build.

=============  ================================  ================================
Level          Whole ``signoff`` run             ``signoff run --release``
=============  ================================  ================================
``dbf_tile``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``covey_dbf``  SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
=============  ================================  ================================

Every mode (func, shift) and corner meets setup and hold: the top at
+0.070 ns of setup (func, slow) and +0.048 ns of hold (shift, fast), the
tile at +0.377 ns and +0.092 ns. DRC with the kit's extra rules, LVS,
equivalence, gate-level simulation (the stop-and-restart runs included),
antenna, clocks, electrical, static IR drop (0.387 % at the top) and the
goals pass at both levels. Flat timing of the top with the tiles'
netlists meets setup, hold, recovery, removal and gating in func and
shift at both corners. The hand-off folder (``make handoff``) and its note
(``doc/integration.rst``, Section 7) come from the same run.

1.2 Open
--------

The project's own checks that fail in run 054, each in ``signoff/pending``
and in the README with its figure:

- flat clock skew 1.048 ns at the slow corner against the 0.6 ns target
  (design review L2), and with it the gating, recovery and removal report,
  which fails on that check alone;
- hierarchical against flat slack at the tile pins, up to 0.455 ns against
  about 0.05 ns (L3);
- the strict antenna deck, 6 items on 2 gates at a ratio of 200.9 against
  200 (L5); the kit's deck, as sign-off runs it, passes.

Three top mutants (9, 23, 30) and one tile control mutant (109) survive,
with both rates above their bars (design review, Section 5). The known
limitations of the integration document, Section 9, apply.

2 After 1.0
===========

Commit c022b1d balances the top's clock trunks (``clk_cfg`` 4 to 7
stages, tile reset synchronizer chains 13 to 17, tiles 1 and 2 one stage
more). Run 055 built the top on it, with the tile of run 054: the top's
whole run ends in SIGNOFF PASS (31 passed; setup +0.031 ns, hold
+0.096 ns), flat timing passes with a skew of 0.543 ns (slow) and the
gating, recovery and removal report passes. It has no release run and was
not built from an empty folder; the boundary comparison and the strict
antenna deck stay open (run record 055).

3 Release 1.1
=============

Release 1.1 (tag ``v1.1``) is run 058 (run record 058): one ``make -k
signoff`` from a clean checkout into an empty build folder, started at
commit 32542f3 and moved to de2b9cc before the top's GDS stage, the only
stage that reads the file that differs. Over 1.0 it carries the balanced
clock trunks of commit c022b1d (built from an empty folder in run 056 as
well), a diode beside every gate pin at 0.9 of the antenna rule or above in
the top's ECO rounds, and tile views whose hold is timed at a 0.01 ns input
slew.

=============  ================================  ================================
Level          Whole ``signoff`` run             ``signoff run --release``
=============  ================================  ================================
``dbf_tile``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``covey_dbf``  SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
=============  ================================  ================================

The top meets setup by +0.048 ns (func, slow) and hold by +0.088 ns; the
tile's database and figures are those of 1.0. Flat timing of the top with
the tiles' netlists passes in func and shift at both corners with a clock
skew of 0.525 ns (slow) against 0.6 ns (design review L2), the gating,
recovery and removal report passes, and the strict antenna deck finds no
item (L5). Open: the hierarchical against flat comparison at the tile
pins, up to 0.255 ns on 474 pins (L3), and the mutant survivors of 1.0.

4 Release 1.2
=============

Release 1.2 (tag ``v1.2``) is run 060 (run record 060): one ``make -k
signoff`` from a clean checkout of commit cad1278 into an empty build
folder, without a stop, with each level's release run beside it. Over 1.1
it carries tile views whose setup and hold constraints are tables over
the constrained pin's slew, timed with the slew that the top delivers at
the tile's clock pin; a boundary comparison whose two forms take the port
budgets from the same reference registers; an eighth ``clk_cfg`` trunk
stage and one more stage on tile 2's reset synchronizer chain.

=============  ================================  ================================
Level          Whole ``signoff`` run             ``signoff run --release``
=============  ================================  ================================
``dbf_tile``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``covey_dbf``  SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
=============  ================================  ================================

The top meets setup by +0.156 ns (func, slow) and hold by +0.100 ns; the
tile's database and figures are those of 1.0. Every one of the project's
own checks passes in the same run (``make signoff`` exited 0): flat timing
in func and shift at both corners with a clock skew of 0.508 ns (slow)
against 0.6 ns, the gating, recovery and removal report, the strict
antenna deck (no item), and the hierarchical against flat comparison at
every tile pin (within 0.046 ns; design review L3, fixed).
``signoff/pending`` holds no row. Open: the mutant survivors of 1.0, and
the items of the integration document, Section 7.3.

5 After 1.2
===========

Commits 4233fd3 to 60f4895 mend two beam-state defects of the top's RTL:
a ``SEQ_LEN`` write that takes effect in an apply cycle or the cycle before
no longer leaves a wrong next state in the shadows, and a tile restarting
beside a switch ends with the running tiles' active and shadow states
whatever table write lands around its loads (specification, Sections 6.3
and 7.2). Commit e4a9b55 times ``scan_en`` in shift mode at both levels.
Run 061 (run record 061) built both levels on them; the tile is signed off
there (whole run 29 passed, release run 30 passed), and the top's whole run
failed slack (recovery -0.401 ns). Run 062 (run record 062) built the top
again with the reset-tree buffers of commit 9492c88 and has no verdict,
since its tile's GDS was written again and no tile run had judged it. Run
063 (run record 063) judged that tile GDS (whole run 29 passed, release
run 30 passed) and built the top again with a new clock tree clustering,
a stand-in gate area at the tile inputs in the ECO rounds and a third ECO
round: the flat clock skew (0.576 ns) and the strict antenna deck (no
item) pass, and the top's whole run fails setup alone (-0.080 ns at 3
endpoints of the top sum). Run 064 (run record 064) built the top again
with the top sum's scale copies placed beside their products (commit
b6e550f) and a mended leaf choice for the forwarded clock in the ECO
rounds (commits aa5046c and df867d7), on the same tile GDS, which its
tile runs judged again: both levels end in SIGNOFF PASS in their whole
and release runs (tile 29 and 30 passed, top 30 and 31 passed), every own
check passes, and ``signoff/pending`` holds no row. Run 064 was built from
a copy of run 063's build folder, not from an empty one; release 1.3
(Section 6) is the same flow built from an empty folder.

6 Release 1.3
=============

Release 1.3 (tag ``v1.3``) is run 065 (run record 065): one ``make -k
signoff`` from a clean checkout of commit 01b9dd6 into an empty build
folder, without a stop, with each level's release run beside it. Over 1.2
it carries the changes of Section 5: the top RTL of commit 60f4895 (the
``SEQ_LEN`` write beside an apply and the tile restart beside a switch,
specification, Sections 6.3 and 7.2), ``scan_en`` timed in shift mode at
both levels, the recovery-path buffers, the clock tree clustering, the
stand-in gate area at the tile inputs and the third ECO round, the scale
copies placed beside their products, and the forwarded clock's leaf
choice, by which the ``clk_beam`` port buffer hangs one clock stage above
the beam registers' earliest leaf (specification, Section 8.1). The tile
RTL is that of d6ae4a7, as in 1.2.

=============  ================================  ================================
Level          Whole ``signoff`` run             ``signoff run --release``
=============  ================================  ================================
``dbf_tile``   SIGNOFF PASS, 29 passed           SIGNOFF PASS, 30 passed
``covey_dbf``  SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
=============  ================================  ================================

The top meets setup by +0.051 ns (func, slow; tile 0's scale product) and
hold by +0.047 ns (func, fast; ``axi_rdata[25]``), the tile by +0.248 ns
and +0.106 ns. Every one of the project's own checks passes in the same
run (``make signoff`` exited 0): flat timing in func and shift at both
corners with a clock skew of 0.532 ns (slow) against 0.6 ns, the gating,
recovery and removal report, the strict antenna deck (no item), the
hierarchical against flat comparison at every tile pin (within 0.048 ns),
``scan_en`` at every scan-enable pin in shift mode, reset, scan flush and
the bad-input tests. ``signoff/pending`` holds no row. The figures are
those of run 064, which built the same flow from a copy of run 063's
build folder. Open: the mutant survivors (top 23 and 30, tile 109; 30 is
proved to change no output by ``tests/test_mutant_reset.sh``), the
margins named in the README's Status, and the items of the integration
document, Section 7.3.
