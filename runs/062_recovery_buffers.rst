Run 062: Reset-Tree Buffers in the Top's ECO Rounds
===================================================

1 Changes
=========

Commit 9492c88 over run 061 (run record 061): each func ECO round of the
top swaps the ``sg13g2_buf_1`` and ``_2`` cells on recovery paths under
the repair's 0.3 ns margin for ``sg13g2_buf_4`` ahead of the repair
(``ECO_RECOVERY_BUFFER``, ``flow/scripts/eco.tcl``). Run 061's top missed
recovery by 0.401 ns behind a reset tree of such buffers and setup by
0.076 ns.

2 Build
=======

A clean clone at commit 9492c88 took a copy of run 061's ``build/flow``
and the tile's sign-off folders, and ran ``make top-gds top-abstract``
from 04:39 to 05:35. The stage hashes decided what ran: the tile's GDS
stage ran again, since it counts ``eco.tcl``, and wrote the same final
database (``c795ea2f...``) but a GDS with another SHA-256 (``64543ffb...``
in run 061, ``57f217bc...`` here; the two files differ in 1,962 bytes,
all of them in the dates of the library and cell headers), so
the tile's whole run of run 061 no longer judges the GDS that the top
merges; the top ran from its GDS stage. The first func round swapped 19
buffers on 23 recovery paths, the second found none under 0.3 ns. The
top's whole run (``signoff run --record``) and release run then ran side
by side, and the own checks were started once the whole run had passed
its slack check.

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
top GDS stage                  final database ``3ea4c0eb...``
top whole run                  no verdict: the session stopped while its DRC ran; LVS had
                               ended in error ("nothing shows that this macro is clean"
                               for ``dbf_tile``), and every other item had passed
top release run                ``SIGNOFF FAIL covey_dbf: 27 passed; failed: drc, lvs,
                               levels, record``
tile whole run on this GDS     started after the top's runs, stopped by the end of the
                               session before its verdict
=============================  ==========================================================

Each failure of the release run follows from the tile's GDS that no run
of the tile had judged (``levels``: "no run of its own has judged this
GDS"): LVS found nothing that shows the macro clean; DRC checked the
tile's contents as part of the top and found 4,096 shapes of
``metal1_pin`` off the 5 nm grid (rule 3.1) inside tile 0, which lie in
both tile GDS files alike (1,446 such shapes in each); the power, 39.363
mW, left out the tiles, whose power comes from their own run (run 061's
whole run read 160.721 mW with them); and ``record`` compared that power,
the 9 exceptions and the 15,536 timed endpoints with the figures of run
060 that commit 9492c88 holds. Run 063 (run record 063) judges the same
tile GDS by a whole run of its own ahead of the top's runs.

3 Sign-off figures
==================

================================  ==================  ==================
Item (func unless named)          Run 061             Run 062
================================  ==================  ==================
recovery, slow                    -0.401 ns (56)      +0.413 ns
setup, slow                       -0.076 ns (3)       +0.064 ns
hold, fast                        +0.069 ns           +0.073 ns
``scan_en`` setup, shift, slow    +13.331 ns          +13.263 ns
``scan_en`` hold, shift, fast     +0.244 ns           +0.248 ns
================================  ==================  ==================

The worst recovery path now ends at ``u_casc.cascade_strobe``, and the
worst setup path is the tile 3 scale product of the top sum
(``u_sum.g_tile[3].scale_held[7]`` to ``sc_i[18]``).

4 The project's own checks
==========================

The checks were started once the whole run had passed its slack check and
ran beside the rest of it. ``check-tests`` was run again after the whole
run had ended, since its report cases copy the run's ``report.json``, which
did not exist yet at the first try (7 cases stopped on the missing file).
``check-scan-enable`` counted the four tile clock gates of the top, whose
SCE pin takes ``scan_mode``, as untimed at the first try; commit d6fe313
counts the pins in the fanout of ``scan_en`` only, and it passes with that
script.

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             fail    clock skew 0.774 ns (slow) against 0.6 ns,
                                                   0.504 ns (fast), insertion 3.473 ns (slow);
                                                   setup +0.064 ns (func, slow), hold +0.073 ns
                                                   (func and shift, fast), beam outputs +0.152 ns
                                                   (hold, fast); every path met
``check-boundary``                         pass    1,452 pins judged, each within 0.050 ns;
                                                   reference offset up to 0.247 ns (func, slow)
``check-antenna``                          fail    the strict deck: 10 items on 2 gates (Ant.b,
                                                   Metal3 to TopMetal2)
``check-scan-enable``                      pass    1,280 pins (tile), 2,055 pins (top), none
                                                   untimed
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass
``check-final-tile``, ``check-final-top``  pass    channels 18.9 um, 17 synchronizer pairs
``check-tests``                            later   waits for the whole run's ``report.json``
``check-timing-report``                    later   waits for the whole run
=========================================  ======  ================================================

The skew's ends (slow): earliest ``u_reset.u_sync_tile1.stage1`` at
2.699 ns, latest ``u_control.g_tile[0].u_tile_ctrl.settle[0]``
(``clk_sample``) at 3.473 ns. Run 060 had 0.508 ns (2.798 to 3.306 ns)
with 0.092 ns of margin; in the new placement the latest leaf arrives
0.167 ns later and the earliest register 0.099 ns earlier. The trunk stages of commit cad1278 were
set for run 059's tree and were not tuned again for this one.

5 Notes
=======

- The flat skew and the strict antenna items stand in ``signoff/pending``
  until run 063 (run record 063), which builds the top again for both.
- ``check-tests``, ``check-timing-report``, the hand-off and the report
  excerpts were not run on this build, whose whole run has no verdict.
- A change to a script that the tile's GDS stage counts writes the tile's
  GDS again, with the same shapes and another date, and the tile's
  sign-off must then run again on it before the top's runs.
