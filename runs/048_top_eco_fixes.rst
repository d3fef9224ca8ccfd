Run 048: The Top's ECO Round Again, with the Fixes for Run 047's Misses
=======================================================================

1 Run
=====

The GDS stage of the top was run again on run 047's routed database
(``make top-gds``, commit 5633559), with the ECO round's fixes for the
misses that run 047's sign-off run found (run record 047, Section 6):

- The tiles' 472 input pins are left out of the round's hold repair, which
  reads them with both corners loaded, where the generated tile clocks'
  latency mixes the corners (``ECO_UNTIMED_HOLD_PINS``).
- ``scan_mode`` is given a repeater chain whatever its slew
  (``ECO_CHAIN_NETS``).
- The scan outputs' shift-mode hold is read with the fast corner alone on
  sign-off's extraction before the round (``eco_port_hold.tcl``), and each
  output under 0.2 ns gets delay cells ahead of its port buffer: the round
  itself had moved ``scan_out[4]`` from +0.126 ns to -0.0008 ns in run 047.

2 ECO round
===========

The round's figures, from its log, against run 047's are given in the
following table.

=================================================  ==================  ==================
Step                                               Run 047             Run 048
=================================================  ==================  ==================
Hold buffers                                       201                 104
Repeater chain buffers                             3                   9
Scan output delay cells                            none                2 (``scan_out[1]``
                                                                       and ``[4]``, read at
                                                                       +0.147 and +0.126 ns)
Cells added or resized, nets routed again          504, 722            415, 627
Antenna nets after the round's route (diodes)      43 (205)            30 (50)
Later antenna rounds                               8 (11), 2 (3)       2 (4)
Antenna nets left                                  0                   0
GDS stage in all                                   75 min 43 s         69 min 24 s
=================================================  ==================  ==================

The setup repair ended as in run 047 (272 cells resized, 111 pin swaps, the
repair's own worst slack -0.108 ns at ``u_casc.word_cr[2]`` against its
0.3 ns margin, ``RSZ-0062``), and the hold repair at +0.051 ns. The routed
floorplan check (``make check-final-top``) passed with 0 failures again.

3 Sign-off checks
=================

``signoff run -j 10 signoff/covey_dbf.toml --only
lock,design,size,structure,crossings,equiv,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``
ran on this database at commit 5633559 in 2 min 27 s. The decks (drc,
lvs), the gate-level simulation, the RTL comparison, power, IR drop and the
bench were left out for time, so the run ends in SIGNOFF PARTIAL and is not
a sign-off. Its results:

- Passed: lock, design, size, placement, structure, equiv, grid, crossings,
  macros, antenna, parasitics, corners, constrained, exceptions, sdc and
  routing.
- Electrical and clocks passed every item of their own; each failed only
  on its pending row, under which nothing fails any more (removed).
- Slack: 41 of 42 items. Func setup at the slow corner misses by 0.359 ns
  on 16 endpoints, ``u_sum.g_tile[3].scale_held[2]`` to
  ``u_sum.g_tile[3].sc_q[11]``. Hold is met in func and shift at every
  corner (worst +0.026 ns), and so are recovery, removal and gating; the
  shift output hold of ``scan_out[4]`` is met.
- Goals: the bench figures were not measured by this run (bench left out),
  so five of its seven items could not be judged; die area and macro area
  passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.35909 ns (at least 0), u_sum.g_tile[3].scale_held[2]$_DFF_PN0_/Q to u_sum.g_tile[3].sc_q[11]$_DFF_PN0_/D; 16 of 4496 endpoints miss, by 1.692 ns in all
   figures: synth_cells=17293 die_area_um2=4.1985e+06 core_area_um2=4.1258e+06 cell_area_um2=3.3156e+05 wire_length_um=1.2922e+06 period_ns=7.407 setup_slack_ns=-0.35909 hold_slack_ns=0.02634 timed_endpoints=13139 exceptions=10 excepted_endpoints=118 max_delays_ns=7.4

The failing path runs through 26 ``rebuffer`` cells in a row, each driving
only the next (3.14 ns of the path at the slow corner). They were put
there by the clock tree stage's setup repair: the database of that stage
holds 32 such cells in runs of four or more, and the placement stage's
removal of such runs (which found none at placement) is not applied after
the clock tree. The ECO round's own view of the path, with both corners
loaded, read -0.108 ns against its 0.3 ns margin, so it did not take the
path up. The clock tree stage now strips such runs and repairs again (commit
after 5633559, not yet run).

The routed floorplan check passed (Section 2), and the strict antenna deck
(``make check-antenna``) was started on this GDS; on run 047's first ECO
round's GDS it found 6 items on 2 gates (cumulative ratio 202.7 against
200 on Metal5 and above, at x = 1,011 um, y = 2,431 um), against 685 on
run 040's.

4 Comments changed after the runs
=================================

After runs 047 and 048, the comments of ``pre_grt_top.tcl`` and
``tile_antennas_top.tcl``, which still described run 044's settings, were
brought in line with ``grt.mk``. Their code is unchanged, but both scripts
count in the global-route stage's hash, so a build on the present commit
runs global routing and everything after it again.

5 The project's own checks
==========================

On run 048's top, with the tiles by run 045's netlist and parasitics:

- ``make check-flat`` fails: func setup -0.580 ns at the slow corner (the
  paths of design review L17), and clock skew 1.043 ns at the slow corner
  against 0.6 ns (0.520 ns at the fast corner; run 040: 1.114 and
  0.613 ns). Insertion is 3.226 ns against 4.6 ns. Hold is met in func and
  shift at both corners (worst +0.003 ns, func, fast), and so are recovery
  (worst +0.514 ns, tile 3's reset, func, slow), removal (+0.605 ns, shift,
  slow) and gating on all 12 gates.
- ``make check-boundary`` fails: up to 0.441 ns (shift hold, slow, element
  inputs) and 1,324 pin differences above 0.050 ns (run 040: 0.478 ns and
  1,289), design review L3.
- ``make check-final-top`` and ``make check-grt`` pass (Section 2).
- ``make check-antenna`` (the kit's deck without credit for late diodes)
  fails with 6 items on 2 gates (run 040: 685 on 165): both are the input
  of ``hold3966`` (``sg13g2_dlygate4sd3_1``), the hold cell on the
  ``axi_wdata[1]`` port net at x = 1,011 um on the north edge, at a
  cumulative ratio of 202.7 against 200 from Metal5 up. Run 047's first
  ECO round gave the same items.
