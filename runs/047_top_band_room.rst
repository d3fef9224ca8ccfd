Run 047: The Top with a Taller Band and the ``clk_casc`` Multiplexer at Its Pin
===============================================================================

1 Run
=====

The top was built again from synthesis on the build folder of run 044 (RTL
of d6ae4a7), at eight flow threads, with three changes to the floorplan
for design review L15:

- The north band has 63 rows (238.14 um) instead of 53 (200.34 um), a
  configuration value (``TOP_BAND_ROWS``) that the macro placement and pin
  scripts read. The die is 1,708.8 x 2,457.0 um (4,198,522 um2, under the
  specification's ceiling of 4,200,000 um2), and the gap between tile 0
  and the cascade SRAM grows from 63.4 to 101.2 um.
- The ``clk_casc`` test multiplexer is placed beside the ``clk_casc`` pin
  before global placement and fixed (``clock_root_top.tcl``), as the
  floorplan document places it. In run 044 the placer had put it at
  x = 812 um, so the clock ran 800 um east and its tree 800 um back: the
  capture registers were clocked 1.13 ns after the pin at the fast corner,
  which set the delay cells on every cascade input.
- The cascade pins face the gap under the SRAM instead of the whole band's
  west edge, so that no cascade wire runs past the SRAM's west side in the
  9.6 um margin.

The tile's GDS stage ran again first, because a script that its stage hash
counts (``sync_pairs.tcl``) had changed since run 045. Its ECO round
abutted no pairs (the tile has none), and its final database has the same
SHA-256 as the one that run 045 signed off (``1fea5574...``).

2 Clock tree stage
==================

The clock tree stage's own report (both corners loaded, placement
parasitics) is compared with run 044 in the following table.

========================================  ===========  ===========
Figure                                    Run 044      Run 047
========================================  ===========  ===========
``clk_sample`` setup, slow (ns)           -0.71        -0.23
``clk_casc`` setup, slow (ns)             -0.41        +0.35
Func hold, both corners (ns)              +0.050       +0.05
Hold buffers, func repair                 370          287
Hold buffers, shift repair                127          170
Capture clock after the pin, fast (ns)    1.13         0.76
========================================  ===========  ===========

The capture clock figures come from sessions with the fast corner alone
loaded and placement parasitics (``clk_casc`` at the pin to
``u_casc.capture_i`` clock pins). The west end of the band (x below 430 um,
between tile 0 and the SRAM) then holds 161 delay cells, 125 tie cells of
the SRAM's inputs, 105 scan flops and 23 ``clk_casc`` tree buffers.

The cascade inputs still carry four delay cells each, which shift mode
sets: there the ``clk_casc`` multiplexer passes ``clk_scan`` through the ten
stages of ``TOP_SCAN_CASC_STAGES`` and, since the multiplexer moved west,
about 2,000 um more wire, so the capture registers are clocked 0.90 ns
(fast) and 0.72 ns (slow) after the mean ``clk_scan`` arrival that the
shift-mode input budget counts from. That lies inside sign-off's 1.2 ns
port skew (3 % of the 40 ns shift period, with macros), but the chain now
overshoots; fewer stages would save delay cells on the cascade inputs.
This was found after the route had started and is not changed in this run.

3 Global routing
================

Global routing was tried on the clock tree stage's database at three
threads each, through the flow's own stage (with the project's pre-route
hook), before the reserve was chosen. The results are given in the
following table.

=================================================  ==========  ==============  =================
Settings                                           Overflow    Wire (um)       Extra iterations
=================================================  ==========  ==============  =================
0.2, tile diodes only                              0           1,626,343       4
0.1, tile diodes only                              0           1,613,217       4
0.2, with 24 cascade-input diodes                  0           1,626,688       4
0.2, with the stage's antenna repair               0           1,626,343       4
0.3                                                n/a         n/a             30, stopped
Metal2 0.45, Metal3 0.35, 0.2 above                n/a         n/a             30, stopped
=================================================  ==========  ==============  =================

The last two trials were still removing overflow after all 30 extra
iterations and were stopped before their final report. The stage of the
build then ran with a reserve of 0.2, the cascade-input diodes and the
stage's antenna repair (``flow/covey_dbf/grt.mk``): 24 cascade-input
diodes, 41 repair diodes and 51 jumpers, no antenna violation and no
overflow, in 3 min 14 s.

.. code-block:: text

   [INFO FLW-0947] u_clock.u_casc_mux.u_mux at (9.6, 2249.1) beside the clk_casc pin
   [INFO FLW-0984] cascade inputs: 24 diodes beside delay cells, buffers and registers on nets of 50.0 um or more
   Total           807261        173209           21.46%             0 /  0 /  0
   [INFO ANT-0002] Found 0 net violations.

4 Detailed routing
==================

Detailed routing ran at twelve threads from 19:18 and ended with no
violation after its sixth pass, in 39 min 12 s (41 min 29 s for the
stage), against 3 h 07 min at eight threads for run 040 and 772 violations
still open after 2 h 23 min at twelve threads for run 044. Its passes are
given in the following table.

=====  ===========================  ===========================  ==============
Pass   Run 047 (0.2, 12 threads)    Run 044 (0.0, 12 threads)    Run 038 (0.05)
=====  ===========================  ===========================  ==============
1      13,752 (12 min 52 s)         23,044 (24 min)              20,893
2      8,213 (8 min 52 s)           15,337 (22 min)              13,435
3      7,695 (7 min 53 s)           14,365 (20 min)              12,182
4      381 (7 min 29 s)             3,461 (24 min)               1,948
5      23 (2 min 2 s)               1,833 (14 min)               n/a
6      0                            1,273 (8 min)                n/a
=====  ===========================  ===========================  ==============

The routed top has 1,270,903 um of wire and 151,804 vias. The router's
own antenna round is left to the ECO round (``route.mk``), which starts
from 20 nets (23 pins) over the antenna ratio.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:00:06, elapsed time = 00:39:12, memory = 2034.01 (MB), peak = 2934.25 (MB)
   [INFO ANT-0002] Found 20 net violations.

5 ECO round and GDS
===================

``make top-gds`` ran the tile's GDS stage again first (its ECO script had
changed); its final database again had the same SHA-256 as run 045's. The
top's ECO round in func mode then read sign-off's extraction of the routed
top with both corners loaded. Its steps and figures, from its log, are
given in the following table.

=================================================  ==============================================
Step                                               Result
=================================================  ==============================================
Before the ECO (both corners loaded)               setup -0.67 ns (``clk_sample``, slow)
Antenna repair ahead of the timing repair          20 nets, 31 diodes
Forwarded clocks (design review L16)               ``clk_beam`` from leaf 76 to leaf 72 (earliest
                                                   of 7), ``clk_cfg`` from leaf 38 to leaf 5
                                                   (earliest of 12); one register moved off each
Design repair                                      62 buffers on 122 nets, 4 cells resized
Setup repair (sizing and pin swaps only)           272 cells resized, 111 pin swaps; the repair's
                                                   worst slack -0.667 to -0.108 ns
                                                   (``u_casc.word_cr[2]``), ``RSZ-0062``
Hold repair                                        201 hold buffers, worst +0.050 ns
Repeater chains (L16)                              3 buffers
Cells added or resized, nets routed again          504, 722
Detailed route                                     0 violations after six passes
Antenna rounds after the route                     43 nets (205 diodes), 8 (11), 2 (3), then 0
=================================================  ==============================================

The first antenna round's route spent 27 min in one pass on its last four
violations, on one thread, so the stage took 75 min 43 s in all. The GDS
was then written with the tile's and the SRAM's merged in. The routed
floorplan check (``make check-final-top``) passed with 0 failures: 17
synchronizers with both stages on one leaf, side by side, and every scan
chain whole. The global-route check (``make check-grt``) passed with no
overflow.

6 Sign-off run on the first ECO round
=====================================

``make signoff-top SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` (commit
5c4dc1b) was started on this database and stopped after its timing checks,
once they had shown the faults below; its decks, gate-level simulation and
bench had not finished, so it wrote no verdict and no record row. The
checks lock, design, size, placement, structure, grid, crossings, equiv,
parasitics, corners, constrained, exceptions and sdc passed. The others
that had ended are given in the following table.

===========  =======  ==========================================================================
Check        Result   Items that failed
===========  =======  ==========================================================================
antenna      fail     only the pending row, under which nothing failed any more (removed)
clocks       fail     only the pending row, under which nothing failed any more
slack        open     func setup -2.246 ns (slow) on 18 endpoints, element inputs of tile 3;
                      shift output hold -0.0008 ns (fast) at ``scan_out[4]``
electrical   open     88 pins over the slew limit (worst 3.53 ns against 2.51 ns), 5 over the
                      capacitance limit (548 fF against 300 fF)
lvs          error    the tile's GDS, written again by this build, has no whole run of its own
===========  =======  ==========================================================================

Func hold, recovery, removal and gating were met at every corner, and so
was shift-mode setup and hold but for ``scan_out[4]``. The causes, read
from the reports and the database:

- The setup misses and five of the capacitance misses come from the ECO
  round's hold cells on element inputs of the tiles: with both corners
  loaded the round read those inputs down to -0.10 ns of hold, where
  sign-off reads +0.48 ns at an element input that has no hold cell, and
  the legalizer took one of them (``hold4251``) from the west edge to the
  spine, 1,600 um away, where it drove 548 fF at 3.46 ns of slew.
- 74 of the slew misses are antenna diodes on ``scan_mode``: the net was
  within its limit when the round looked, so it was not chained, and the
  round's antenna repair after its route then put diodes on it (3.03 ns at
  the ``clk_casc`` multiplexer).
- ``scan_out[4]`` is the end of tile 3's chain, from its reset
  synchronizer; shift mode is not repaired after routing.

The fixes went into the ECO round (commit 7d9a798, run 048): the tiles'
input pins are left out of its hold repair, ``scan_mode`` is chained
whatever its slew, and the scan outputs' shift-mode hold is read with the
fast corner alone before the round and met by delay cells.
