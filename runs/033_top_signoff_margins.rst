Run 033: Top Sign-Off after the Repair Margins
==============================================

1 Run
=====

The top was built again from synthesis on commit 5ab3bfb: the stock
synthesis script without inferred clock gates, repair margins of 50 % on
load and slew and 0.3 ns on setup, the tile synchronizers clocked through
24-stage chains, and the shift-mode repair after the tree. It went through
detailed routing, two antenna rounds, fill, GDS with the tiles merged and
its views, and was judged by one whole ``signoff run -j 10 --record``.
The project's own checks ran on that run's netlists and parasitics.

2 Tool output
=============

.. code-block:: text

   slack after clock tree repair: clk_sample setup +0.27 ns (slow), hold 0.00 ns
   shift mode before hold repair: clk_scan hold -0.70 ns; 381 hold buffers
   final |  ... |    0.293 |      -43.7 |        0.0 |  ...   (global route, setup)
   [INFO DRT-0199]   Number of violations = 18662.          (first pass)
   [INFO DRT-0199]   Number of violations = 0.              (stubborn tiles pass 9)
   [INFO GRT-0015] Inserted 126 diodes.                     (antenna round 1)

   FAIL  electrical   16 of 19 items passed, 114 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_103/A 2.62 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   FAIL  slack        30 of 39 items passed, 117 s
           fail setup/func/slow_1p08V_125C: -0.25965 ns (at least 0), u_control.u_regs.tile_run[0]$_DFFE_PN0P_/Q to u_control.u_access.window_rdata[18]$_DFFE_PN0P_/D
           fail hold/func/slow_1p08V_125C: -0.092545 ns (at least 0), u_tile0/scan_out to u_reset.u_sync_tile0.stage1$_DFF_PN0_/SCD
           fail setup/shift/slow_1p08V_125C: -0.38856 ns (at least 0), rst_n to u_tile1/rst_n
           fail hold/shift/slow_1p08V_125C: -0.33882 ns (at least 0), u_control.u_regs.seq_len[0]$_DFFE_PN1P_/Q to u_control.u_sequencer.position_next[1]$_DFF_PN0_/D
   FAIL  clocks       27 of 28 items passed, 359 s
           fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.6904 ns (at most 1.2), u_reset.u_sync_tile0.stage2$_DFF_PN0_/CLK at 5.822, mean 4.132
   PASS  gatesim      16 of 16 items passed, 503 s
   PASS  drc          3 of 3 items passed, 1587 s
   SIGNOFF FAIL covey_dbf (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

3 Diagnosis
===========

The margins removed almost every slew and load miss of run 032 (40 slews
and 24 loads down to three antenna diodes that the router's own repair
added after the timing repair) and cut the worst func setup from -1.91 ns
to -0.26 ns. Detailed routing needed nine passes and the stubborn-tile
pass, against seven in run 032, and the two antenna rounds took another
25 minutes.

The shift-mode repair after the tree cleared hold in the flow's placement
estimate, but sign-off still finds up to -0.34 ns on paths into the
sequencer, so the repair needs a margin over the extraction as the func
repair has. The synchronizer chains fixed the clock slew at their pins but
overshoot in shift mode, where ``clk_scan`` reaches the root without the
``clk_sample`` trunk, so the two synchronizers that end tile chains now sit
1.7 ns after the mean of the port registers instead of 1.8 ns before it.
``scan_in[5]`` lost its port buffer to the chain stitch, which moves the
first flop's scan input onto the port's net.

Flat timing across both levels reads worse than sign-off's timing of the
top on the tile views: -0.90 ns of func setup against -0.26 ns. Its skew of
4.16 ns is set by the ``clk_cfg`` divider at the root, which has to run
ahead of the balanced registers so that ``clk_cfg`` reaches its own
registers with them.

4 Result
========

Gate-level simulation now passes 16 of 16 without the inferred gates. The
strict antenna deck found 38 items on 8 gates, against 8 on 2 in run 032,
and the routed floorplan check refuses a hold buffer that the repair put
between the stages of the cascade count synchronizer. The run was not
followed by an ECO, for want of time in the session. The misses stand in
``signoff/pending`` with their figures, and the run's 18 figures are in
``runs/signoff.csv``. The main figures
are given in the following table.

==================================  ==============  ==============
Figure                              Run 032         Run 033
==================================  ==============  ==============
Setup slack, func, slow (ns)        -1.911          -0.260
Hold slack, func (ns)               0.000           -0.093
Hold slack, shift, slow (ns)        -1.318          -0.339
Slew and load pins over             40 and 24       3 and 0
Clock slew, typical (ps)            197.9           under 150
Shift port skew (ns)                1.78            1.69
Gate-level runs passed              10 of 16        16 of 16
DRC violations                      0               0
Static IR drop                      0.37 %          0.75 %
Strict antenna deck, items          8               38
Flat setup, func, slow (ns)         -2.171          -0.903
Flat skew, slow (ns)                3.079           4.157
Flat insertion, slow (ns)           3.368           4.461
==================================  ==============  ==============
