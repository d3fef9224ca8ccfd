Covey-DBF Runs
==============

1 Table of runs
===============

Each run of the physical flow that decided something is listed in the
following table, with a record of its own where one was written. Timing is
in ns at the slow corner for setup and the worse of both corners for hold,
placed figures with estimated parasitics, global-route figures with
global-route parasitics and final figures with the extracted SPEF. Every run is from 2026-12-20 but runs 038 to 049 (2026-12-21), runs 050 to 052
(2026-12-22) runs 053 to 055 (2026-12-22 and 2026-12-23), runs 056 to 060 (2026-12-23) and runs 061 to 065 (2026-12-24). Runs 001 to 006 were
made before the post-placement repair entered the flow and before the RTL of
commit 0242202, runs 007 to 014 on that RTL, and runs 015 to 022 on the RTL
of commit 676cc6a, which is unchanged at 8dc73bd. Run 023 is a whole
``signoff`` run of the tile of run 021, and runs 024 and 025 are on the RTL
of commit 1dc812e (the top's scale copy) with the scan stitch of commit
3c0835a, and runs 026 to 028 on commit 9a190bf (repair margins) with the
testbench of the commit after it. The RTL is unchanged from commit 1dc812e
in every later run up to run 060; runs 061 to 065 are on the top RTL of
commit 60f4895 (sequencer and restart loads). From run 029 on, the tile is the one of run 026, built
again from a clean build folder on the same files.

=====  ======  =====  ==================  =======  =======  =======  ========  =====  ===================  ==============================================
Run    Date    Level  Stage reached       WNS      TNS      Hold     Overflow  DRC    Area or utilization  Commit or note
=====  ======  =====  ==================  =======  =======  =======  ========  =====  ===================  ==============================================
001    12-20   tile   synthesis           n/a      n/a      n/a      n/a       n/a    18,074 cells         first tile netlist
002    12-20   tile   placement           -2.12    -64.5    -0.66    n/a       n/a    53 %                 no repair after placement
003    12-20   tile   placement           -0.10    -0.1     0.00     n/a       n/a    54 %                 scratch repair of 002
004    12-20   top    placement           -4.70    n/a      n/a      n/a       n/a    n/a                  from ``apply``, views of the placed tile
005    12-20   top    global route        n/a      n/a      n/a      2,264     n/a    n/a                  tile's layer adjustments
006    12-20   top    global route        n/a      n/a      n/a      0         n/a    n/a                  flat adjustment 0.2, kept
007    12-20   tile   placement           -0.03    -0.05    0.00     n/a       n/a    54 %                 repair hook, 18,040 synthesized cells
008    12-20   top    placement           -2.96    -79.1    -3.26    n/a       n/a    n/a                  stopped, views of the placed tile
009    12-20   tile   clock tree          0.00     0.00     0.05     n/a       n/a    57 %                 post-tree hook
010    12-20   top    placement           -0.47    -1.31    0.00     n/a       n/a    91 % with tiles      views of the tile clock tree
011    12-20   top    global placement    n/a      n/a      n/a      n/a       n/a    n/a                  timing-driven, placer stopped
012    12-20   tile   global route        -0.125   -0.60    0.015    0         n/a    56.8 %               38 antenna diodes
013    12-20   top    placement           -0.19    -0.50    0.00     n/a       n/a    91 % with tiles      synchronizer-safe scan order
014    12-20   top    clock tree          -3.41    -168     n/a      n/a       n/a    n/a                  stopped, gate copy and balancing
015    12-20   top    placement           -0.04    -0.07    0.00     n/a       n/a    51.1 % flat          reset synchronizer change
016    12-20   top    global route        n/a      n/a      n/a      0         n/a    n/a                  trial tree, repair skipped
017    12-20   tile   GDS                 0.261    0.00     0.014    0         0      56.8 %               routed, 40 antenna diodes
018    12-20   tile   GDS                 0.261    0.00     0.014    0         0      56.8 %               ``scan_en`` unbuffered, 38.8 ns slew
019    12-20   top    placement           -0.15    -0.26    0.00     n/a       n/a    91 % with tiles      views of the routed tile of 017
020    12-20   tile   GDS                 0.43     0.00     -0.01    0         0      57.0 %               ``scan_en`` free in the flow
021    12-20   tile   GDS                 0.38     0.00     0.02     0         0      57.2 %               hold margin 0.1, views for the top
022    12-20   top    placement           -0.01    -0.06    0.00     n/a       n/a    51.2 % flat          views of the routed tile of 021
023    12-20   tile   sign-off            0.17     0.00     0.028    0         0      57.2 %               whole ``signoff`` run on run 021, 27 passed
024    12-20   tile   GDS                 0.18     0.00     n/a      0         0      57 %                 buffer on ``scan_out``
025    12-20   top    placement           -0.11    -0.42    0.01     n/a       n/a    91 % with tiles      views of run 024, ``TILE_SCALE`` copy
026    12-20   tile   GDS                 0.43     0.00     n/a      0         0      57 %                 setup margin 0.3 ns, load margin 25 %
027    12-20   tile   sign-off            0.005    0.00     0.074    0         0      57 %                 on run 026, every check passed in three runs
028    12-20   top    placement           -0.10    -0.47    -0.01    n/a       n/a    91 % with tiles      views of run 026
029    12-20   top    clock tree          -1.48    -7.32    -2.69    n/a       n/a    n/a                  scratch hand-built trees, no repair
030    12-20   top    global route        -0.106   -0.1     0.05     0         n/a    n/a                  hand-built tree, tile-boundary diodes
031    12-20   tile   sign-off            0.005    0.00     0.074    0         0      57.5 %               whole run on the rebuilt run 026, SIGNOFF PASS
032    12-20   top    sign-off            -1.911   n/a      -1.318   0         0      92.4 % with tiles    first whole top run, commit 1d641f0
033    12-20   top    sign-off            -0.388   n/a      -0.339   0         0      92.9 % with tiles    margins, no inferred gates, commit 5ab3bfb
034    12-20   tile   ECO, sign-off       0.377    0.00     0.092    0         0      57.5 %               ECO on sign-off parasitics, commit 2431f3b
035    12-20   top    detailed route      n/a      n/a      n/a      0         n/a    n/a                  trial on e130d7d RTL, stopped in routing
036    12-20   top    detailed route      n/a      n/a      n/a      0         n/a    n/a                  C3 RTL, commit e79cbaa, stopped in routing
037    12-20   tile   sign-off            0.377    0.00     0.092    0         n/a    57.5 %               9a69bd2 RTL, gatesim fails (axi, seed 3)
038    12-21   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               clean checkout a6ea178, stale pending row
038    12-21   top    detailed route      -0.240   n/a      n/a      0         0      n/a                  global route on b803a33; 0 router violations
039    12-21   tile   release run         0.377    0.00     0.092    0         0      57.5 %               SIGNOFF PASS with the release bars, commit c06dfff
040    12-21   top    sign-off            -0.625   -17.0    -0.071   0         n/a    n/a                  run 038's global route on, no ECO round, ca2948f
041    12-21   tile   views               n/a      n/a      n/a      n/a       n/a    n/a                  views at delivered input slews, boundary check
042    12-21   top    detailed route      n/a      n/a      n/a      0         n/a    n/a                  spread tile pins, invalid (LEF not read), stopped
043    12-21   top    global route        n/a      n/a      n/a      0         n/a    n/a                  layer reserve trials, one pass of routing
044    12-21   top    detailed route      -0.71    n/a      n/a      4,591     772    n/a                  west band full; no reserve: 0, route stopped
045    12-21   tile   sign-off            see 045  n/a      n/a      0         n/a    57.5 %               clean rebuild on a new machine, commit 656b5df
046    12-21   top    global route        -2.94    n/a      -0.85    0         n/a    n/a                  trial, cascade SRAM 240 um east, not kept
047    12-21   top    GDS                 see 047  n/a      see 047  0         0      n/a                  band of 63 rows, ``clk_casc`` mux at its pin, 0.2
048    12-21   top    sign-off checks     -0.359   -1.69    0.026    0         0      n/a                  ECO fixes, partial run, commit 5633559
049    12-21   tile   release run         0.377    0.00     0.092    0         0      57.5 %               SIGNOFF PASS, release bars, this build
050    12-22   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               empty build folder, SIGNOFF PASS, 636f94d
050    12-22   top    sign-off            -0.137   -0.67    0.021    0         0      n/a                  empty build folder, fails slack only (L19)
051    12-22   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               empty build folder, SIGNOFF PASS, ec6992b
051    12-22   top    sign-off            -0.332   -1.17    -0.041   0         0      n/a                  empty build folder, GDS stage at e5149cb; fails slack, electrical, clocks (L21); L19 gone
052    12-22   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               empty build folder, SIGNOFF PASS, a78b998
052    12-22   top    sign-off            -0.151   -0.52    0.019    0         0      n/a                  empty build folder, GDS stage at 7188142; slack and electrical open (L21), hold met
053    12-22   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               run 052's build, whole and release runs SIGNOFF PASS
053    12-23   top    sign-off            0.070    0.00     0.048    0         0      n/a                  two func rounds, setup buffers, 943b7f0; whole run SIGNOFF PASS
054    12-23   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               ``make -k signoff``, empty build folder, 5af7e10; release PASS
054    12-23   top    sign-off            0.070    0.00     0.048    0         0      n/a                  the same build; whole and release runs SIGNOFF PASS
055    12-23   top    sign-off            0.031    0.00     0.096    0         0      n/a                  clock trunks c022b1d, run 054's tile; SIGNOFF PASS, flat skew 0.543
056    12-23   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               ``make -k signoff``, empty build folder, 0c07b93; release PASS
056    12-23   top    sign-off            0.031    0.00     0.096    0         0      n/a                  the same build (c022b1d trunks); whole and release runs SIGNOFF PASS
057    12-23   top    GDS                 n/a      n/a      n/a      0         n/a    n/a                  near-limit diodes, first try; stopped in the ECO round (reader)
058    12-23   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               empty build folder, de2b9cc; release PASS
058    12-23   top    sign-off            0.048    0.00     0.088    0         0      n/a                  the same build; whole and release PASS; strict antenna 0 items
059    12-23   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               views over five input slews, empty folder, 1a0568b; release PASS
059    12-23   top    sign-off            0.068    0.00     0.048    0         0      n/a                  the same build; whole and release PASS; flat skew 0.672, missed
060    12-23   tile   sign-off            0.377    0.00     0.092    0         0      57.5 %               ``make -k signoff``, empty folder, cad1278; release PASS
060    12-23   top    sign-off            0.156    0.00     0.100    0         0      n/a                  the same build; whole and release PASS; every own check passes
061    12-24   tile   sign-off            0.248    0.00     0.106    0         0      57.5 %               scan_en timed in shift, empty folder, e4a9b55; release PASS
061    12-24   top    sign-off            -0.401   -11.72   0.069    0         0      n/a                  60f4895; whole run FAIL: recovery -0.401, setup -0.076
062    12-24   top    sign-off            0.064    0.00     0.073    0         0      n/a                  9492c88, tile GDS written again, unjudged; release FAIL
063    12-24   tile   sign-off            0.248    0.00     0.106    0         0      57.5 %               run 062's tile GDS judged, whole and release PASS
063    12-24   top    sign-off            -0.080   -0.18    0.029    0         0      n/a                  b6af0e7, three ECO rounds; FAIL on setup; skew 0.576
064    12-24   top    clock tree          0.20     0.00     n/a      n/a       n/a    n/a                  b6e550f, scale copies beside their products
064    12-24   tile   sign-off            0.248    0.00     0.106    0         0      57.5 %               run 063's tile GDS judged again, whole and release PASS
064    12-24   top    sign-off            0.051    0.00     0.047    0         0      n/a                  3f66ec7; whole and release PASS; every own check passes
065    12-24   tile   sign-off            0.248    0.00     0.106    0         0      57.5 %               ``make -k signoff``, empty folder, 01b9dd6; release PASS
065    12-24   top    sign-off            0.051    0.00     0.047    0         0      n/a                  the same build (release 1.3); whole and release PASS; every own check passes
=====  ======  =====  ==================  =======  =======  =======  ========  =====  ===================  ==============================================
