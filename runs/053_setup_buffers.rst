Run 053: Two ECO Rounds with Setup Buffers beside Weak Drivers, and Flat Timing on the Flow's Liberty
======================================================================================================

1 Build
=======

Run 053 starts from run 052's build folder (``build/`` linked to it), in
the same clean checkout of ``main``, at the pinned thread counts of the
flow (eight flow threads, twelve for the top's detailed routing,
``SIGNOFF_JOBS=6``). Its stages before the top's GDS stage are unchanged in
content, so ``make`` ran only that stage (its stage hash names the ECO
scripts and settings): the tile's final database keeps the SHA-256 of runs
045 to 052 (``1fea5574...``), and the top's database after global routing
is that of runs 051 and 052 (``f981d298...``).

=========================  ====================================================================
Start, commit              What happened
=========================  ====================================================================
``start.sh``, f46ce39      21:28: the top's GDS stage with two func rounds (the head-buffer fix
                           of commit 7196256 and ``TOP_ECO_MODES="func func_2"``), 54 minutes;
                           then the top's whole run, stopped by hand at 22:45 once it had
                           judged slack (-0.133 ns, Section 2) and electrical (met); its
                           release run was stopped with it
``tile.sh``, f46ce39       21:28: the tile's whole run (``--record``), then its release run
                           from 22:49 (checkout at 3a757c0, the tile's inputs unchanged)
``start.sh``, 233f51e      22:50: the top's GDS stage again, with the setup buffers of Section
                           2 in both rounds, 60 minutes; its whole run passed slack and
                           electrical and failed both only on their pending rows, and was
                           stopped at 00:18 once it had judged them
``start3.sh``, 943b7f0     00:19: those two pending rows removed; the top's whole run and its
                           release run on the same database, then the own checks, the
                           timing-checks report and the hand-off
=========================  ====================================================================

The top's final database of the third start has the SHA-256
``c9bf6e3e...``.

2 The setup miss of run 052
===========================

The first build's two rounds left func setup at -0.133 ns on 2 endpoints
(sign-off's whole run, slow corner), on the path of run 052:
``u_sum.g_tile[1].scale_held[5]`` into ``u_sum.g_tile[1].sc_i[15]``. Its
last gate, ``_20697_``, a ``sg13g2_xnor2_1``, drove 90 fF over 276 um at
1.17 ns of slew: 0.96 ns of delay and 0.59 ns of setup time at the
register. The second round had read the path at +0.218 ns after its
repair, whose sizing and pin swaps it times on the extraction that it read
before them. The kit has no ``xnor2`` or ``xor2`` above size 1, and the
round cannot buffer a net of the routed database (``RSZ-0074``), so neither
repair could mend that net.

Commit 233f51e adds ``setup_slew_buffers`` to the top's round
(``chain_buffers.tcl``): after the repair, every setup path under the
repair's 0.3 ns margin is walked, and each net on it whose slew at a load
on the path exceeds 0.5 ns, driven by a standard cell, gets one
``sg13g2_buf_4`` beside its driver, which then drives all of the net's
loads. On the first build's routed top (scratch session, sign-off's
extraction) the step picked 14 nets and put each buffer beside its driver.
In the build, the first round added 4 buffers (``_00584_`` into
``sc_i[15]`` among them) and the second round 1 (beside
``scale_held[5]``). A scratch reading of the final database on sign-off's
extraction gave func setup +0.07 ns at the slow corner
(``u_sum.g_tile[1].sc_i[21]``).

The head-buffer fix of commit 7196256 was built in both builds; the
electrical item passed in each.

3 Flat timing and the boundary comparison read another Liberty
==============================================================

Flat timing (run 052) read func setup -0.423 ns on the path that sign-off
read at -0.151 ns. Reading the two timers' reports stage by stage showed
each gate 3 to 6 % slower in flat timing, with the same wire parasitics
(``report_net`` equal in both) but more pin capacitance: flat timing and
the boundary comparison read the standard cells' Liberty from the kit's
``libs.ref`` (revision 0.1.4, whose pins carry capacitance ranges, used at
their maximum), and the flow and sign-off read the platform's copy
(revision 0.1.3). Commit 3a757c0 makes both checks read the platform's.
Read again on run 052's sign-off data:

==========================================  ==================  ==================
Figure                                      libs.ref (run 052)  platform's
==========================================  ==================  ==================
func setup (slow)                           -0.423 ns           -0.151 ns
shift hold and ``rst_n`` removal (slow)     -0.055 ns           +0.023 ns
shift hold and ``rst_n`` removal (fast)     -0.101 ns           -0.049 ns
beam output hold (fast)                     +0.044 ns           +0.078 ns
clock skew (slow)                           1.049 ns            1.037 ns
boundary comparison                         0.474 ns, 1,250     0.455 ns, 1,176
==========================================  ==================  ==================

On run 052's data the remaining shift-mode removal miss is at the two
stages of ``u_reset.u_sync_sample`` (fast corner). ``rst_n`` is timed in
shift mode against the mean clock arrival at the registers (1.613 ns in
flat timing there); that flat timing takes the mean over the tiles'
registers as well, and sign-off over the tiles as blocks, is a likely
cause that was not traced. In run 053's build the second round put three
delay cells on each of those stages' ``RESET_B`` (its hierarchical reading
there: -0.024 and -0.020 ns). Run 053's own checks were cut off
(Section 4), so flat timing of this build is read in run 054, which
repeats it from an empty build folder.

4 Whole and release sign-off runs
=================================

The tile (final database ``1fea5574...``, the same as runs 045 to 052):
its whole run (``tile.sh``, commit f46ce39, ``--record``) ended in
SIGNOFF PASS, 29 items passed, setup +0.377 ns, hold +0.092 ns; its
release run (checkout at 3a757c0, the tile's inputs unchanged) ended in
SIGNOFF PASS, 30 items passed.

The top (final database ``c9bf6e3e...``): the whole run of the third
start (commit 943b7f0, 00:19 to 01:27) ended in **SIGNOFF PASS**, 30 items
passed (frozen, rebuilt, faults and record not applicable). Its figures:

==========================================  ===========================================================
Figure                                      Run 053, top whole run
==========================================  ===========================================================
setup, worst                                +0.0696 ns (func, slow), ``u_sum.g_tile[1].scale_held[2]``
                                            into ``u_sum.g_tile[1].sc_i[21]``
hold, worst                                 +0.048 ns (shift, fast), ``u_casc.wcnt_gray[3]`` into
                                            ``u_casc.u_sync_count.stage1[3]``
func hold (fast)                            +0.087 ns
output hold                                 func fast +0.094 ns (``axi_rvalid``), shift fast +0.061 ns
clock slew, worst                           113 ps
port skew of ``clk_scan`` (shift)           0.846 ns against 1.2 ns
static IR drop                              0.387 % of VDD
mutants caught                              90 % (survivors 9, 23, 30), control 100 %
coverage                                    99.7 % of lines, 97.95 % of branches
cells (buffers and ties aside)              16,135
outline                                     4,198,522 um2
power                                       159.82 mW
timed endpoints                             13,139
==========================================  ===========================================================

The top's release run, started beside the whole run, and the own checks,
the timing-checks report and the hand-off that followed the whole run were
cut off at about 01:35, when the machine was shut down; no result of them
was kept, and the build folder went with the machine. Run 054 builds the
same commit's inputs again from an empty build folder and runs all of
them.
