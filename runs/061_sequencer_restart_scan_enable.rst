Run 061: Sequencer and Restart Mends, scan_en Timed in Shift Mode
==================================================================

1 Changes
=========

Three defects of release 1.2 were mended, which changed the top's RTL and
the constraints of both levels:

- A ``SEQ_LEN`` write that took effect in the apply cycle or the cycle
  before left a stale next position in every shadow, since the sequencer
  kept the next position and the one after it in registers computed under
  the old length. The sequencer now counts with the length of the cycle
  before and registers the next position from the stepped ``SEQ_POS``, so
  both positions follow one length, and the write's own reload serves the
  apply cycle (specification, Section 7.2).
- A restarting tile could end in another state than the running tiles: the
  restart counted a later reload as its own shadow load, which stretched
  the repeat window, and the repeated active load read
  ``SEQ_TABLE[SEQ_POS]`` after a table write that the running tiles never
  applied. Every load shadow now goes to every tile out of reset, and the
  active load takes the index that the running tiles' active registers
  hold (specification, Section 6.3).
- ``scan_en`` was held by case analysis in shift mode at both levels, so
  its half-period budget was never timed. It is now a shift-mode input
  like ``scan_in``, the views carry its constraints, and
  ``make check-scan-enable`` finds a finite setup and hold slack at every
  SCE pin.

2 Build
=======

A clean clone with ``build/`` linked to an empty folder built the tile at
commit e4a9b55 (its sources and constraints are those of every later commit
of this run; only ``rtl/dbf_tile_ctrl.v``, which tile synthesis reads and
drops, changed later, and the stages after canonicalization kept their
content hashes) and then the top, in the steps of ``runs/dev/061/steps.sh``.
Two top builds were stopped and their cause mended before this one:

==============  ================================================================  ========
Top build       Stopped at                                                        Mended in
==============  ================================================================  ========
4233fd3         placement repair at -2.2 ns: ``scan_en`` freed at half the        9767426
                period in the flow, where the tiles' views now take about half
                the period (setup required 3.4 ns after the clock at the tile
                pins) and the falling-edge cascade samplers leave half a cycle
9767426         clock tree stage at -0.27 ns: ``seq_len`` through the             60f4895
                restoring division and the position after next to ``acc_index``
                (a 6 ns chain)
==============  ================================================================  ========

The top then built at commit 60f4895 from 02:42 to 03:54 (clock tree stage
-0.43 ns on estimates, global route without overflow, two func ECO rounds).

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
tile to GDS and its views      final database ``c795ea2f...``
tile whole run                 ``SIGNOFF PASS dbf_tile: 29 passed``; setup +0.248 ns,
                               hold +0.106 ns
tile release run               ``SIGNOFF PASS dbf_tile: 30 passed``
top to GDS and its views       final database ``af6cddc8...``
top whole run                  ``SIGNOFF FAIL covey_dbf: 29 passed; failed: slack``
=============================  ==========================================================

The top's release run was stopped once the whole run had failed, and the
project's own checks were not run on this database.

3 Sign-off findings
===================

The top misses two items of slack in func mode at the slow corner:

::

  fail recovery/func/slow_1p08V_125C: -0.4005 ns (at least 0),
    u_reset.u_sync_sample.stage2$_DFF_PN0_/Q to u_sum.zs_q[23]$_DFF_PN0_/RESET_B;
    56 of 2051 endpoints miss, by 11.52 ns in all
  fail setup/func/slow_1p08V_125C: -0.075805 ns (at least 0),
    u_sum.t23_i[5]$_DFF_PN0_/Q to u_sum.zs_i[26]$_DFF_PN0_/D;
    3 of 4610 endpoints miss, by 0.1955 ns in all

The recovery path leaves the ``clk_sample`` reset synchronizer through the
scan bypass gate and ten fanout buffers of the placement's repair, six of
them ``sg13g2_buf_1``, at up to 1.25 ns a stage (6.7 ns from the
synchronizer to the register). Both ECO rounds sized cells but left the
chain; the second round read -0.13 ns on the first round's extraction.
Commit 9492c88 swaps the ``sg13g2_buf_1`` and ``_2`` cells on every
recovery path under the repair's 0.3 ns margin for ``sg13g2_buf_4`` ahead
of each func round's repair. On this database's sign-off extraction, in a
scratch session without routing, that swap took 22 buffers on 69 paths and
gave +0.98 ns.

Every other item passes, bench, coverage, mutants and gate-level
simulation of the new RTL included. ``scan_en`` is timed in shift mode at
both levels:

==========  ======  =====================================  ====================================
Level       Corner  Worst setup from ``scan_en`` (ns)      Worst hold from ``scan_en`` (ns)
==========  ======  =====================================  ====================================
dbf_tile    slow    +16.591                                +0.813
dbf_tile    fast    +18.537                                +0.276
covey_dbf   slow    +13.331 (tile 0's ``scan_en`` pin)     +0.859
covey_dbf   fast    +17.261                                +0.244
==========  ======  =====================================  ====================================

4 Testbench
===========

The new cases of ``+test=prefetch`` (three ``SEQ_LEN`` writes beside an
apply) and ``+test=resets`` (three restarts of tile 1 beside a switch with
a write to the next table entry) fail on the RTL of e4a9b55 with 300, 877,
875, 79, 312 and 252 beam errors (Verilator, scratch build) and pass on the
RTL of 60f4895, as do the other ten runs. Coverage in the whole run is
99.75 % of lines and 98.03 % of branches; 27 of 30 mutants are caught
(survivors 9, 23 and 30, the numbers of release 1.2; 30 is now
``shadow_issued`` of tile 0's control never reset) and 20 of 20 in
control.

5 Notes
=======

- The two misses stand in ``signoff/pending`` until a whole run of commit
  9492c88 or later passes them.
- The recovery swap works on the routed database. The placement's fanout
  repair, which builds the reset trees of weak buffers, is unchanged.
