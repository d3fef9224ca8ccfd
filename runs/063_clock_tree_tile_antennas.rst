Run 063: Top Clock Tree Clusters, Tile-Input Antennas, Third ECO Round
=====================================================================

1 Changes
=========

Over run 062 (run record 062), three commits change the top's flow; the
RTL, the constraints and the tile are those of run 061:

- Commit ace87fc builds the top's ``clk_sample`` tree with a cluster
  diameter of 100 um (``CTS_CLUSTER_DIAMETER``, ``pre_cts_top.tcl``) and
  gives tile 1's reset synchronizer chain one stage more
  (``TOP_SYNC_STAGES`` = 17 18 18 17). Run 062's flat skew of 0.774 ns
  (slow) ran from tile 1's synchronizers (2.699 ns) to top ``clk_sample``
  registers (3.473 ns). With the tree builder's default diameter, the
  upper levels of the top's tree lay in the east channel far from the
  clusters that they drive (a level-5 buffer at y 1266 um drove a leaf at
  y 2272 um), since the top's registers form an L around the tiles (the
  east channel and the north band). On run 061's placement, scratch trees
  of this session read the top's ``clk_sample`` registers at 2.87 to
  3.68 ns with the default, 2.98 to 3.38 ns at 100 um, 2.86 to 3.37 ns at
  60 um and 2.96 to 3.69 ns at 150 um (slow, placement parasitics, tree
  stage).
- The same commit gives every tile input a stand-in gate area of
  0.05 um2 in the top's ECO rounds (``ECO_TILE_GATE_AREA``,
  ``antenna_near.tcl``; commit 26b21bd lets a session that sources the
  script alone load it). Run 062's 10 strict antenna items were the two
  gates of one delay cell behind ``u_tile2/acc_wdata[30]``, whose diode
  beside the pin was joined on Metal4: the strict deck read 272 against
  200 on Metal3. OpenROAD's checker saw no gate at the tile pin, since the
  tile's abstract carries no antenna areas; with the cell's real gate area
  (0.1092 um2) it read 182, and with 0.05 um2 it read 1.98 of the rule,
  with no other tile input at 0.9 of it or above. A diode for a tile pin
  goes outside the tile edge beside the pin. On run 062's routed top, in a
  scratch session, the near-limit step put one diode beside that pin, and
  the checker then read no pin at 0.9 of the rule or above.
- Commit b6af0e7 adds a third func ECO round (``TOP_ECO_MODES`` = func
  func_2 func_3) on sign-off's extraction of the second (Section 2).

2 Build
=======

A clean clone at commit ace87fc, with ``build/`` linked to a folder that
held a copy of run 062's ``build/flow``, ran the steps of
``runs/dev/063/steps.sh``. The tile's stages were all up to date (final
database ``c795ea2f...``, GDS ``57f217bc...``, the GDS of run 062), and
its whole and release runs judged that GDS first. Every stage of the top
counts its ``config.mk``, so each ran again; synthesis and placement wrote
run 061's databases again (``1_synth.odb`` and ``3_place.odb`` with the
same SHA-256).

The first top build (commit 26b21bd, GDS stage from 09:48 to 10:18) ended
with two func rounds. Its whole run, stopped once it had read slack,
failed setup (func, slow):

::

  fail setup/func/slow_1p08V_125C: -0.090419 ns (at least 0),
    u_sum.t23_i[5]$_DFF_PN0_/Q to u_sum.zs_i[24]$_DFF_PN0_/D;
    6 of 4619 endpoints miss, by 0.2244 ns in all

The path passes an ``sg13g2_nand3_1`` (``_17150_``) driving 78 fF at a
1.07 ns slew; the second round had read +0.177 ns after its own repair,
and the kit has no larger ``nand3``. Flat timing of that build (Section 4)
read the skew at 0.582 ns (slow). Commit b6af0e7 adds the third round,
and the top's GDS stage ran again from 10:34 to 11:35: the first two
rounds repeated the first build's (the same 39 and 6 near-limit diodes),
and the third read -0.09 ns before its repair, as sign-off had, and put
an ``sg13g2_buf_4`` beside the drivers of four nets on those paths (0.53
to 1.03 ns of slew at ``_17133_/A``, ``_17143_/C``, ``_17154_/B`` and
``_17227_/B``).

=============================  ==========================================================
Step                           Result
=============================  ==========================================================
tile whole run                 ``SIGNOFF PASS dbf_tile: 29 passed`` on GDS
                               ``57f217bc...``; setup +0.248 ns, hold +0.106 ns
tile release run               ``SIGNOFF PASS dbf_tile: 30 passed``
top GDS stage (three rounds)   final database ``30e4e722...``, GDS ``393dd124...``
top whole run                  ``SIGNOFF FAIL covey_dbf (not signed off): 29 passed;
                               failed: slack``
top release run                ``SIGNOFF FAIL covey_dbf (not signed off): 30 passed;
                               failed: slack``
=============================  ==========================================================

3 Sign-off figures
==================

The top misses one item, setup in func mode at the slow corner:

::

  fail setup/func/slow_1p08V_125C: -0.080308 ns (at least 0),
    u_sum.g_tile[3].scale_held[7]$_DFF_PN1_/Q to
    u_sum.g_tile[3].sc_i[22]$_DFF_PN0_/D;
    3 of 4619 endpoints miss, by 0.1834 ns in all

The path is tile 3's scale product in the top sum: ``scale_held[7]``
drives it through ``rebuffer3019``, ``wire1977`` and ``fanout1975`` (0.17,
0.49 and 0.47 ns), and its launch clock arrives at 3.358 ns where the
capture clock arrives at 2.885 ns (sign-off's late and early arrivals).
Run 062's flat timing had the two registers at about the same spread
(3.464 and 2.962 ns), and the path was run 062's worst at +0.064 ns. The
third round read +0.183 ns after its own repair. Every other item of the
whole run passes, DRC with the kit's extra rules, LVS with the tiles
judged by the tile's whole run on the same GDS, and ``levels`` among them.

================================  ==================  ==================
Item (func unless named)          Run 062             Run 063
================================  ==================  ==================
setup, slow                       +0.064 ns           -0.080 ns (3)
hold, fast                        +0.073 ns           +0.029 ns
                                                      (``axi_rdata[30]``)
recovery, slow                    +0.413 ns           +1.049 ns
shift hold, fast                  not read here       +0.058 ns
power (tiles with their own run)  not read            159.593 mW
mutants caught (top)              27 of 30            28 of 30 (93.3 %),
                                                      control 20 of 20
coverage, lines and branches      99.75, 98.03 %      99.75, 98.03 %
================================  ==================  ==================

The surviving mutants are 23 and 30; survivor 9 of earlier runs was set
aside by the command's rule (a RAM's idle pins, unused reads or word
order, or scan mode) and redrawn in this run.

4 The project's own checks
==========================

The checks ran on the final build once the whole run had ended (``make
check-antenna`` and the checks on the flow's outputs from the end of the
GDS stage).

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             fail    setup -0.080 ns (func, slow), the path above;
                                                   clock skew 0.576 ns (slow) and 0.349 ns (fast)
                                                   against 0.6 ns, insertion 3.361 ns (slow); hold
                                                   +0.029 ns (func, fast), +0.058 ns (shift,
                                                   fast); every other path met
``check-boundary``                         pass    1,460 pins judged, each within 0.050 ns (worst
                                                   0.048 ns); reference offsets up to 0.177 ns
                                                   (shift, slow)
``check-antenna``                          pass    the strict deck: 0 items on 0 gates
``check-scan-enable``                      pass    1,280 pins (tile), 2,055 pins (top), none
                                                   untimed; top worst setup +13.603 ns, hold
                                                   +0.842 ns (slow)
``check-reset``, ``check-reset-netlist``   pass    20 control bits known within 400 cycles
``check-scan``                             pass    7 chains, 168 samples
``check-abstract``, ``check-grt``          pass    global route overflow 0
``check-final-tile``, ``check-final-top``  pass    17 synchronizer pairs
``check-tests``                            pass    every bad input fails as expected
``check-timing-report``                    pass    ``doc/timing_checks.rst`` from this run
=========================================  ======  ================================================

The skew's ends (slow): earliest ``u_tile1/u_weight.g_element[3].product_iq[12]``
at 2.785 ns, latest ``u_casc.cascade_term[14]`` at 3.361 ns. On the
first build (two rounds) the skew was 0.582 ns: the top's ``clk_sample``
registers at 3.10 to 3.37 ns (run 062: 3.04 to 3.47 ns), tile 1's
synchronizers at 2.886 ns (run 062: 2.699 ns), the tiles' registers at
2.787 to 3.221 ns. The margin to 0.6 ns is 0.024 ns.

The near-limit step of the first round put 39 diodes, one of them beside
``u_tile2/acc_wdata[31]`` (2.015 of the rule with the stand-in gate
area), the second round 6 and the third none, with no pin at
0.9 of the rule or above at the end of each round.

``make handoff`` wrote the hand-off folder with ``dbf_tile`` at SIGNOFF
PASS and ``covey_dbf`` at SIGNOFF FAIL.

5 Notes
=======

- The setup miss stands in ``signoff/pending``, with flat timing, which
  reads it too. The flat skew and the strict antenna deck pass, and their
  pending rows of run 062 are removed.
- Three func rounds did not hold setup: each round's repair read the
  worst path above +0.17 ns and sign-off read the next one at -0.08 to
  -0.09 ns. The failing paths of the two builds start at top sum
  registers (``t23_i[5]``, ``scale_held[7]``) whose clock arrives 0.30 and
  0.47 ns after that of their capture registers (sign-off's late and
  early arrivals), a spread inside the top's ``clk_sample`` tree that the
  ECO rounds do not change. A fourth func round on this run's routed top,
  in a scratch copy of the build folder (the third round's steps with
  ``_4``, not committed), read +0.185 ns after its repair (2 cells resized,
  44 pin swaps, no slew buffer), and sign-off's slack item then read
  -0.034 ns on the same path at 2 endpoints. 1.14 ns of that path lies in
  its first three stages after ``scale_held[7]``, ``sg13g2_buf_16`` cells
  of which the first two drive 327 and 317 fF of long nets, which no
  round moves; the remedy lies
  in the placement or the tree, not in more rounds, and was not tried in
  this run.
- The skew's margin of 0.024 ns is less than run 060's 0.092 ns.
- Every stage of the top counts its ``config.mk``, so a change to a
  setting of a late stage runs synthesis and placement again; both wrote
  the same databases here.
