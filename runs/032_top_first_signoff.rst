Run 032: First Whole Sign-Off Run of the Top
============================================

1 Run
=====

The top of run 030 was taken through detailed routing, fill and GDS with
the tile's GDS merged (commit 1d641f0), its views were written one corner a
session, and ``signoff run signoff/covey_dbf.toml`` judged it in full. The
run was repeated on a copy of the results (``-D results=``) so that the
flow could go on in the build folder, and the figures are from that copy.

2 Tool output
=============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14535.                  (first pass)
   [INFO DRT-0199]   Number of violations = 0.                      (pass 7)

   FAIL  electrical   4 of 19 items passed, 274 s
           fail slew/func/slow_1p08V_125C: 40 pins over; worst u_reset.u_sync_tile2.stage1$_DFF_PN0_/RESET_B 3.623 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 24 pins over; worst input411/X 521.6 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_43_clk_sample_trunk_net_82785_regs/X 9 (at most 8)
   FAIL  slack        30 of 39 items passed, 279 s
           fail setup/func/slow_1p08V_125C: -1.9108 ns (at least 0), u_tile0/acc_rdata[27] to u_control.u_access.window_rdata[27]$_DFFE_PN0P_/D
           fail recovery/shift/slow_1p08V_125C: -1.5178 ns (at least 0), rst_n to u_control.u_access.g_shadow[1].held_index[5]$_DFFE_PN0P_/RESET_B
           fail hold/shift/slow_1p08V_125C: -1.3183 ns (at least 0), u_casc.wcnt_gray[7]$_DFFE_PN0P_/Q to u_casc.u_sync_count.stage1[7]$_DFF_PN0_/D
   FAIL  clocks       25 of 28 items passed, 382 s
           fail slew/func/typ_1p20V_25C: 197.89 ps (at most 150), u_reset.u_sync_tile3.stage1$_DFF_PN0_/CLK
           fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.7819 ns (at most 1.2), u_reset.u_sync_tile1.stage2$_DFF_PN0_/CLK at 3.849, mean 5.631
   FAIL  gatesim      10 of 16 items passed, 544 s
           fail synth/test=axi: fails from seed1, seed2, seed3, ones: BENCH FAIL [axi] cycle 1205:  read 9ad0 accepted in 1196: response 2, expected 0
   PASS  lvs          11 of 11 items passed, 539 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL covey_dbf (not signed off): 26 passed; failed: gatesim, slack, clocks, electrical, record

3 Diagnosis
===========

The detailed router took seven passes to clear 14,535 first-pass
violations, and the antenna repair after it 61 diodes in two rounds. DRC,
LVS, the grid, IR drop (0.37 %), equivalence and the RTL comparison pass.

Sign-off's extraction gave 1.3 to 1.5 times the capacitance that the flow
had estimated on the top's long nets (149 fF against 100 fF on the read-data
select gate ``_21959_``), so weak gates that the flow left alone drove long
nets with slews up to 3.6 ns. That caused the slew and load misses, the
1.9 ns setup miss on tile read data into the band, the TILE_RESET recovery
miss and, through the reset trees, the 505 shift-mode recovery misses of
``rst_n`` against its one-period bound. The flow times func mode only, so
the hold misses between the trees in shift mode (74 endpoints) were never
repaired. The tile reset synchronizers, clocked straight from their gates,
ran 2.5 ns ahead of the tile registers, which broke the clock slew at
their clock pins and, since they now end the tile scan chains, the
shift-mode port skew at ``scan_out``.

The gate-level runs fail only in the window accesses (``+test=axi``,
``resets`` and ``prefetch``), on the synthesized and the final netlist
alike, while the RTL passes, and the final netlist is proved equal to the
synthesized one and to the RTL. The flattened netlist models each flop as
a nonblocking register and each inferred clock gate as a latch, so the
difference lies in the zero-delay ordering of events, not in the logic.
``clk_cfg`` is made by a register on ``clk_sample``, so in zero-delay
simulation every ``clk_cfg`` register is clocked after the ``clk_sample``
registers have updated. Behind an inferred gate, the enable is then latched
before the new ``clk_sample`` values reach it while the data already has
them. A probe confirmed it: the top synthesized without inferred gates
passed all eight gate-level runs of its synthesized netlist
(``signoff run --only gatesim`` with that netlist), and the top now takes
the stock synthesis script, without the gates.

4 Result
========

The fixes went into commit d95ccbe and the commit after it: repair
margins of 50 % on load and slew and 0.3 ns on setup, synchronizers clocked
through a chain beside the gate, a shift-mode timing repair after the tree,
forwarded clocks on the least-loaded port leaf, and no inferred clock gates
at the top. The figures of this run are given in the following
table.

==================================  ==============
Figure                              Run 032
==================================  ==============
Setup slack, func, slow (ns)        -1.911
Hold slack, func, slow (ns)         0.000
Hold slack, shift, slow (ns)        -1.318
Clock latency (ns)                  5.63
Port skew (ns)                      1.78
Clock slew, typical (ps)            197.9
Static IR drop                      0.37 %
Power, workload (mW)                156.6
DRC violations                      0
Mutants caught, all and control     90 % and 95 %
Line and branch coverage            99.5 % and 97.2 %
Strict antenna deck                 8 items on 2 gates
==================================  ==============
