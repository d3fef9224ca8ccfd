Run 044: The Top Rebuilt on the RTL of d6ae4a7, Global-Route Overflow in the Band
===================================================================================

1 Run
=====

Both levels were built from an empty build folder on a new machine at commit
656b5df (RTL of d6ae4a7), at eight flow threads. The tile went through its
GDS, ECO round and views in 36 minutes, and its whole sign-off run went on
beside the top (run 045). The top stopped twice before detailed routing.

The clock tree stage first stopped on ``ODB-0359``: the new synchronizer
step tried to move the second stage of the ``clk_sample`` reset
synchronizer, which the clock root cluster places 1.92 um from its first
stage and fixes. Pairs up to 2 um apart in one row now count as side by
side, as the routed-floorplan check allows, and a fixed stage is released
before it moves (commit ef3c5eb). The stage then ran through, abutted 17
pairs, moved 7 second stages, and found them all in place after its repair.

Global routing then stopped on ``GRT-0116`` with 4,591 overflows at the
0.2 layer reserve that the top's own ``FASTROUTE_TCL`` sets at the floorplan
(design review L8). Nearly all of them lie in the west end of the band,
between tile 0 (top edge at y = 2,211.3 um) and the cascade SRAM (bottom
edge at y = 2,274.67 um), at x = 0 to 430 um.

2 Tool output
=============

.. code-block:: text

   [INFO FLW-0966] 17 synchronizers abutted and fixed, 7 second stages moved
   [INFO DPL-0005] Max displacement: +/- 3541 sites horizontally, +/- 39 rows vertically.
   max displacement          391.7 u
   [INFO RSZ-0032] Inserted 370 hold buffers.      (func, worst before repair -2.073 ns)
   [INFO RSZ-0032] Inserted 127 hold buffers.      (shift)
   clk_sample setup after the tree stage: -0.71 ns at u_casc.word_cr[0] (slow)
   [INFO FLW-0984] cascade inputs: 125 diodes beside delay cells, buffers and registers on nets of 50.0 um or more
   Total           745238        224677           30.15%            12 / 10 / 4591
   [ERROR GRT-0116] Global routing finished with congestion.

3 Diagnosis
===========

Global routing was tried by hand on the stage databases at three threads
with 30 congestion iterations, with the overflows given in the following
table. "Hook" is the global-route input after the project's pre-route hook
(357 tile diodes and 125 cascade-input diodes). Figures marked with a
star are sums over the congestion report, since those trials did not print
the router's table.

================  ========  ============================  ==========  ============
Database          Reserve   Diodes                        Overflow    Wire (um)
================  ========  ============================  ==========  ============
3_place           0.2       none                          0           1,594,447
4_1_cts           0.2       none                          1,311       1,898,438
4_cts             0.2       none                          1,259       1,913,594
4_cts             0.05      none                          59          1,790,719
hook              0.2       tile and cascade (flow)       4,591       2,085,804
hook              0.1       tile and cascade              1,528 *     n/a
hook              0.05      tile and cascade              578 *       n/a
hook              0.05      tile only                     62          1,814,299
hook              0.05      tile only, 100 iterations     71          n/a
hook              0.0       tile only                     0           n/a
================  ========  ============================  ==========  ============

The placement routes with no overflow, so the corner is filled at the clock
tree stage. There it gains 158 hold cells (the five delay cells on each
cascade input, about 1.5 ns, since the capture registers are clocked 1.1 ns
after the ``clk_casc`` port at the fast corner) and 31 ``clk_casc``
buffers, beside the 130 capture and control registers and 126 tie cells of
the SRAM's inputs that the placement has there. The cascade-input diodes
then add about 500 overflows at 0.05. At 0.05 the overflow is mostly
horizontal (Metal5 45, Metal3 12), across the 63 um gap.

A region adjustment of 0.2 outside the corner with none inside was also
tried. The router wrapped the capacity of edges that were already empty
over the tiles and the SRAM (``GRT-0114``, 24 million tracks on Metal2),
so that trial says nothing and was not used.

The worst setup path after the tree comes from the cascade SRAM's read
clock: the nearest ``clk_sample`` register leaf with room lies 600 um east
of the ``B_CLK`` pin (0.71 ns in that leaf buffer), so the read clock
arrives 0.9 ns after the ``word_cr`` registers' own, and those registers
lie past the SRAM's east end, nine buffers from its data pins. Measuring
from the pin rather than from the macro's origin (commit ef3c5eb) picks the
same leaf.

4 Fix and result
================

The top's global routing takes no layer reserve, while the placer keeps the
floorplan's 0.2, and the cascade-input diodes are placed only with
``TOP_CASCADE_DIODES=1`` (design review L15). With these settings global
routing finished with no overflow, but the stage's own timing repair
(setup -0.537 ns at ``u_casc.word_cr[0]`` with its 0.3 ns margin, 112
buffers, 48 hold cells) filled the corner again, and its incremental route
stopped on ``GRT-0232`` (routing congestion too high). That repair is now
skipped, so that the ECO round on sign-off's extraction repairs the routed
top alone, and the route stage was started from the clock tree database. The corner's room is the
cause and is not changed: the band's height at the SRAM, the tie cells and
the depth of the ``clk_casc`` tree, which sets the hold cells, are the next
work.

5 Detailed routing
==================

Detailed routing started at 15:21 at twelve threads from a global route
with no overflow and no reserve. Its passes are compared with run 038's
(eight threads, the kit's 0.05 reserve) and run 043's (six threads, 0.2,
stopped after one pass) in the following table.

=====  ===========================  ==============  ==============
Pass   Run 044 (0.0, 12 threads)    Run 038 (0.05)  Run 043 (0.2)
=====  ===========================  ==============  ==============
1      23,044 (24 min)              20,893          16,085
2      15,337 (22 min)              13,435          n/a
3      14,365 (20 min)              12,182          n/a
4      3,461 (24 min)               1,948           n/a
5      1,833 (14 min)               n/a             n/a
6      1,273 (8 min)                n/a             n/a
7      1,022 (12 min)               n/a             n/a
8      894 (7 min)                  n/a             n/a
9      772 (9 min)                  n/a             n/a
last   not reached                  0 (pass 14)     n/a
=====  ===========================  ==============  ==============

With no reserve the router starts from more violations and converges more
slowly than run 038 did, so the reserve that the corner cannot afford is
what the rest of the top needs. The route was still in its tenth pass when
the work was committed, 2 h 23 min after it started, and was stopped with
the session; the ECO round, the GDS and the whole sign-off run were not
reached.

