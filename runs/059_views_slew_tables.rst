Run 059: Views with Slew Tables and Shared Budget References
============================================================

1 Changes
=========

Commit 1a0568b, on top of release 1.1 (run 058), for design review L3:

- The tile's views are written once for each input slew of
  ``VIEWS_SLEWS`` (0.01, 0.1, 0.2, 0.4 and 0.8 ns), each corner and slew
  in an OpenROAD session of its own, and ``flow/scripts/view_tables.py``
  joins a corner's five views into one whose setup and hold constraints
  are tables over the constrained pin's slew. ``write_timing_model``
  writes each constraint as one value timed at the session's input slew,
  so the views of run 058 timed setup at 0.8 ns and hold at 0.01 ns for
  every pin; the top delivers 0.016 to 0.39 ns. The joined view keeps the
  0.8 ns input limit (``max_transition``) and the derates of
  ``view_derates.py``.
- The boundary comparison (``make check-boundary``) runs its four
  hierarchical sessions first; each writes the register clock pins from
  which the port budgets count (``at_mean_arrival``, the register nearest
  the mean clock arrival), and the flat session of the same mode and
  corner takes its budgets from the same pins. Sign-off's mean at the top
  is taken over the top's registers only, since the tiles' registers lie
  inside their views; in the flat form it is taken over the tiles'
  registers too, and the same budget counted from another pin (0.15 ns
  apart on ``clk_scan`` at the slow corner in run 058), which the
  comparison had counted as a difference of the views. Both forms log
  each reference, and the flat form the pin that its own mean gives; the
  comparison reports the offset between the two (not judged).

2 Scratch runs before the build
===============================

On run 058's data (its top and tile sign-off folders, and views of its
tile database written by hand with the same sessions), at up to four
threads:

- The five views a corner differ only in their constraint values; joined,
  they repeat run 058's views at 0.8 ns (setup) and 0.01 ns (hold) to the
  written digit.
- With the joined views, the hierarchical sessions against run 058's flat
  logs: 472 pins over 0.050 ns (run 058: 474), the reset inputs' setup
  within 0.053 ns (run 058: 0.246 ns); the rest were port budgets.
- With the shared references as well: 1 pin over 0.050 ns, the reset input
  of tile 0 in func setup at the slow corner (0.053 ns, pessimistic).
  Reference offsets: up to 0.185 ns on the ``clk_tile`` budgets (func,
  slow; the top's only ``clk_tile`` registers are the tiles' reset
  synchronizers) and 0.163 ns on ``clk_scan`` (shift, slow).
- The flat session refuses a missing references file ("missing references
  ... of the hierarchical session", ``BOUNDARY FAIL``).
- ``tests/test_view_tables.sh`` and the new cases of
  ``tests/test_boundary_compare.sh`` pass and fail as built.

3 Build
=======

A clean clone at commit daa5a05 (1a0568b with its start script), with
``build/`` linked to an empty folder, ran ``runs/dev/059/start.sh`` (the
steps of run 054) from 13:04 to 14:44, without a stop.

==========================  ========  =====================================================
Step                        Ended     Result
==========================  ========  =====================================================
tile to GDS and its views   13:17     final database ``1fea5574...``, as in runs 045 to
                                      058; views joined over five slews
top to detailed routing     13:30
top GDS stage               14:03     final database ``bf49938d...``
tile whole run              13:46     ``SIGNOFF PASS dbf_tile: 29 passed``
top whole run               14:33     ``SIGNOFF PASS covey_dbf: 30 passed``
release runs                          ``SIGNOFF PASS dbf_tile: 30 passed``,
                                      ``SIGNOFF PASS covey_dbf: 31 passed``
own checks, hand-off        14:44     Section 4; the hand-off stopped (below)
==========================  ========  =====================================================

Top sign-off figures (whole run): setup +0.068 ns (func, slow), hold
+0.048 ns (shift, fast), power 159.92 mW, IR drop 0.370 %.

4 The project's own checks
==========================

=========================================  ======  ================================================
Check                                      Result  Figures
=========================================  ======  ================================================
``check-flat``                             fail    clock skew 0.672 ns (slow) against 0.6 ns, 0.407
                                                   ns (fast); insertion 3.353 ns (slow); every path
                                                   met: setup +0.068 ns (func, slow), hold +0.059
                                                   ns (func, fast) and +0.048 ns (shift, fast)
``check-timing-report``                    fail    the skew above; every gating, recovery and
                                                   removal check met
``check-boundary``                         fail    2 differences above 0.050 ns: the reset input
                                                   (0.053 ns) and scan input (0.051 ns) of tile 0,
                                                   func setup, slow, pessimistic; 1,530 pins judged
``check-antenna``                          pass    the strict deck: 0 items
top hand-off views                         fail    the top's five views at the slow corner differ
                                                   in 79 numbers outside their constraints, by at
                                                   most 0.00001 ns (rounding of the last digit),
                                                   which ``view_tables.py`` refused
=========================================  ======  ================================================

5 Readings and what they led to
===============================

- Skew. By group (scratch dump of the flat session's arrivals, slow
  corner): tile 2's reset synchronizers at 2.681 ns (run 058: 2.757 ns),
  0.14 ns ahead of tile 2's registers (2.819 to 3.027 ns), where the other
  tiles' synchronizers lie among their tiles' registers; the ``clk_cfg``
  registers from 2.727 ns (run 058: 2.801 ns); the top's ``clk_sample``
  registers up to 3.353 ns (run 058: 3.282 ns). The views changed the
  top's timing-driven placement and with it both ends of the tree.
  Commit cad1278 gives tile 2's synchronizer chain one stage more
  (``TOP_SYNC_STAGES`` now a count a tile) and ``clk_cfg`` an eighth trunk
  stage; the ``clk_cfg`` to ``clk_sample`` paths had +0.355 ns of setup
  in this run's flat timing.
- Boundary. The two remaining pins were read in path reports of both forms
  (reset synchronizer of tile 0 to the tile's reset input): the tile's
  clock arrives at its pin with a 0.12 to 0.14 ns edge at the slow corner
  (0.047 to 0.060 ns at the fast one), where the views were timed from an
  ideal clock edge, so their clock insertion is short and their setup
  pessimistic and hold optimistic by a few tens of picoseconds. Views
  written with the clock pin at 0.14 ns (slow) and 0.055 ns (fast) agreed
  with this run's flat timing at every tile pin to 0.047 ns (scratch
  comparison, ``BOUNDARY PASS``); commit cad1278 writes them so
  (``VIEWS_CLOCK_SLEW_<corner>``).
- Hand-off views. Commit cad1278 lets the joined view take numbers apart
  by up to 0.00002 ns outside the constraints (the first view's are kept)
  and reports the largest; ``tests/test_view_tables.sh`` holds a case at
  0.00001 ns that passes and one at 0.001 ns that fails.

Run 060 is the build of commit cad1278.
