Run 045: The Tile Rebuilt on a New Machine, Whole Sign-off Run
==============================================================

1 Run
=====

The tile was built from an empty build folder on a newly provided machine
at commit 656b5df, at eight flow threads, through its GDS, the ECO round
on sign-off's extraction and its views (36 minutes, beside the top's
synthesis and the top's testbench run). Its whole run (`make signoff-tile
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`) then went on beside the top's flow
and runs 044 and 046 and took 2 h 19 min, the DRC deck's extra rules most
of it.

The ECO round now sources the synchronizer step of the top (design review
L14). The tile has no synchronizer pairs, so the step found none and moved
nothing, and the round resized 7 cells as before.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0985] 0 resized fixed cells released to legalization
   [INFO FLW-0966] 0 synchronizers abutted and fixed, 0 second stages moved
   [INFO FLW-0991] 7 cells added or resized
   PASS  drc          3 of 3 items passed, 8341 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.37686 hold_slack_ns=0.091963 timed_endpoints=8184 ...
   SIGNOFF PASS dbf_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

3 Result
========

SIGNOFF PASS. The 16 recorded figures are the same as those of runs 038
to 040, so ``runs/signoff.csv`` did not change: the tile repeats from a
clean build on another machine at eight threads. The mutant check lists one
survivor, control mutant 109 (``u_delay.write_pointer`` never reset), which
has not been traced. The DRC and LVS checks treat the kit's SRAMs as black
boxes.
