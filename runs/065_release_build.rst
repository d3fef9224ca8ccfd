Run 065: The Top RTL of 60f4895 from an Empty Build Folder, the Release Build
==============================================================================

1 Changes
=========

None to the design or the flow over run 064 (run record 064): this run
builds commit 01b9dd6, whose build inputs are those of run 064's last
stages (commit 3f66ec7; 01b9dd6 adds run 064's records and documents),
from a clean checkout into an empty build folder, as the requirements ask
for sign-off. Since release 1.2 (run 060) the changes are those of runs
061 to 064: the top RTL of commit 60f4895 (sequencer and restart loads),
``scan_en`` timed in shift at both levels, the recovery-path buffers, the
clock tree clustering and the third ECO round of run 063, the scale copies
placed beside their products and the forwarded clock's leaf choice of run
064.

2 Build
=======

A clean clone at commit 01b9dd6, with ``build/`` linked to an empty
folder, ran ``runs/dev/054/start.sh`` (committed afterwards as
``runs/dev/065/start.sh``, which runs it: ``make -k signoff
SIGNOFF_FLAGS=--record`` at the pinned thread counts, each level's release
run beside it) from 20:31 to 23:15, without a stop or restart.
``make signoff`` exited 0 at 23:07.

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   20:50     final database ``c795ea2f...``, that of runs 062 to
                                      064; GDS ``541c4214...``
top to detailed routing     21:28     global route overflow 0
top GDS stage               22:10     three func rounds; the first moved the ``clk_beam``
                                      port buffer one stage above the beam registers'
                                      earliest leaf, to
                                      ``clknet_5_14_0_clk_sample_trunk_net_83337_regs``
                                      (FLW-0735, 1.122 ns), as in run 064; final database
                                      ``09e8e726...``, GDS ``28361f70...``
tile whole run              21:53     ``SIGNOFF PASS dbf_tile: 29 passed``
top whole run               22:54     ``SIGNOFF PASS covey_dbf: 30 passed``
own checks                  23:07     Section 4, every check passes
hand-off                    23:07     ``build/handoff/``, both levels SIGNOFF PASS
release runs                22:59,    ``SIGNOFF PASS dbf_tile: 30 passed``,
                            23:15     ``SIGNOFF PASS covey_dbf: 31 passed``
==========================  ========  =====================================================

The top's final DEF (``6_final.def``) and netlist (``6_final.v``) are
byte for byte those of run 064, and every figure that the whole runs
record (``runs/signoff.csv``, written again by ``--record``) is the same
as run 064's, so the file is unchanged. The top's database file differs
from run 064's (``c66f887a...``) in content of the same size, and the GDS
files' hashes differ from run 064's (tile ``57f217bc...``, top
``2daff777...``); what differs inside those files was not looked into.

3 Sign-off figures
==================

Both levels end in SIGNOFF PASS in their whole and release runs. The
top's whole run passes every item, DRC with the kit's extra rules, LVS
with the tiles judged by the tile's whole run on the same GDS, levels,
equivalence, gate-level simulation, bench, coverage, mutants, antenna,
clocks, slack, electrical, IR drop and the goals among them.

================================  ==========================================
Item (top, func unless named)     Run 065
================================  ==========================================
setup, slow                       +0.051 ns, ``u_sum.g_tile[0].scale_held[4]``
                                  to ``u_sum.g_tile[0].sc_i[22]``
hold, fast                        +0.047 ns (``axi_rdata[25]``)
recovery, slow                    +1.616 ns
removal, fast                     +0.420 ns
shift setup (``scan_en``), slow   +12.490 ns
shift hold, fast                  +0.083 ns
IR drop, VDD                      0.402 %
power (typical, workload)         159.481 mW
mutants caught                    28 of 30 (93.3 %), control 20 of 20;
                                  survivors 23 and 30
coverage, lines and branches      99.75 %, 98.03 %
================================  ==========================================

The tile's figures are those of runs 061 to 064: setup +0.248 ns, hold
+0.106 ns. Excerpts: ``doc/reports/covey_dbf_timing.txt`` and
``doc/reports/dbf_tile_timing.txt``; ``doc/timing_checks.rst``; pictures
``doc/images/covey_dbf_final.png`` and ``doc/images/dbf_tile_final.png``;
all written from this run (the pictures came out byte for byte as the
committed ones of runs 064 and 061).

4 The project's own checks (``make -k checks``)
===============================================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             pass    setup +0.051 ns (func, slow), hold +0.047 ns
                                                   (func, fast) and +0.051 ns (shift, fast); clock
                                                   skew 0.532 ns (slow) and 0.344 ns (fast)
                                                   against 0.6 ns, insertion 3.253 ns (slow); beam
                                                   outputs setup +2.627 ns (slow), hold +0.198 ns
                                                   (fast)
``check-boundary``                         pass    1,508 pins judged, each within 0.050 ns (worst
                                                   0.048 ns, hold); reference offsets (not judged)
                                                   up to 0.352 ns (func, slow)
``check-antenna``                          pass    the strict deck: 0 items on 0 gates
``check-scan-enable``                      pass    1,280 pins (tile), 2,055 pins (top), none
                                                   untimed; top worst setup +12.976 ns, hold
                                                   +0.662 ns; tile +16.701 ns, +0.791 ns
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    top global-route overflow 0
``check-final-tile``, ``check-final-top``  pass
``check-tests``                            pass    every bad input fails its check
``check-timing-report``                    pass    every gating, recovery and removal check met
=========================================  ======  ================================================

5 Notes
=======

- This run is release 1.3 (``doc/release_notes.rst``, Section 6).
- The margins are those of run 064: top setup +0.051 ns, hold +0.047 ns,
  flat skew 0.068 ns under its target; the boundary comparison's reference
  offsets (reported, not judged) are up to 0.352 ns.
