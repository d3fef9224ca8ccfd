Run 021: Tile to GDS with a Hold Margin of 0.1 ns
=================================================

1 Run
=====

The tile was run again from synthesis to GDS on 8 threads, as in run 020,
with ``HOLD_SLACK_MARGIN`` raised from 0.05 to 0.1 ns. The flow erases that
margin at placement, so it acts after the tree and at global route.

2 Tool output
=============

.. code-block:: text

   [INFO RSZ-0046] Found 235 endpoints with hold violations.     (after the tree, 161 in run 020)
   [INFO RSZ-0032] Inserted 186 hold buffers.
   [INFO DRT-0199]   Number of violations = 3078.
   [INFO DRT-0199]   Number of violations = 425.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

   min_delay/hold group clk_tile                  (fast corner, extracted)
   u_state.u_states.u_macro/A_DIN[56] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.18    1.23    0.04 (MET)

3 Result
========

The figures are given in the following table, those of the final stage read
again in a fresh session with the SPEF at both corners.

==============================  ============  ============  ============
Tile                            Run 020       Run 021       Run 021
                                final         global route  final
==============================  ============  ============  ============
Setup WNS, slow (ns)            0.43          -0.055        0.38
Setup TNS (ns)                  0.00          -0.26         0.00
Hold WNS, slow (ns)             0.02          n/a           0.02
Hold WNS, fast (ns)             -0.01         0.103         0.04
Overflow                        n/a           0             n/a
Router DRC count                0             n/a           0
Antenna violations              0             0             0
Instances without fill          19,717        19,789        19,789
Utilization                     57.0 %        57.2 %        57.2 %
Worst VDD drop, slow (mV)       8.6           n/a           8.4
==============================  ============  ============  ============

Routing still took up to 80 ps of hold from the SRAM inputs, so the 0.02 ns
left at the slow corner on ``clk_tile`` is thin. The views for the top were
written from this run, one corner a session. Not run: the kit's DRC, LVS and
antenna decks, and signoff's layout checks.
