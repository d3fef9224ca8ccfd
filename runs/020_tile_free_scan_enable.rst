Run 020: Tile to GDS with scan_en Free
======================================

1 Run
=====

The tile was run from synthesis to GDS on 8 threads with the flow SDC of
run 018, so that ``scan_en`` is buffered and the shift paths are repaired.

2 Tool output
=============

.. code-block:: text

   [INFO RSZ-0038] Inserted 1221 buffers in 344 nets.            (placement, repair_design)
   [INFO RSZ-0046] Found 161 endpoints with hold violations.     (after the tree, 134 in run 009)
   [INFO DRT-0199]   Number of violations = 3003.
   [INFO DRT-0199]   Number of violations = 510.
   [INFO DRT-0199]   Number of violations = 423.
   [INFO DRT-0199]   Number of violations = 0.

   min_delay/hold group clk_tile                  (fast corner, extracted)
   u_state.u_states.u_macro/A_DIN[63] (RM_IHPSG13_1P_256x64_c2_bm_bist)    1.13    1.13   -0.01 (VIOLATED)

3 Result
========

The figures are given in the following table, those of the final stage read
again in a fresh session with the SPEF at both corners.

==============================  ============  ============  ============
Tile                            Placed        Global route  Final
==============================  ============  ============  ============
Setup WNS, slow (ns)            0.01          -0.053        0.43
Setup TNS (ns)                  0.00          -0.36         0.00
Hold WNS, slow (ns)             0.00          n/a           0.02
Hold WNS, fast (ns)             0.01          0.021         -0.01
Overflow                        n/a           0             n/a
Router DRC count                n/a           n/a           0
Antenna violations              n/a           0             0
Instances without fill          n/a           19,717        19,717
Utilization                     55 %          57.0 %        57.0 %
Max slew misses                 n/a           n/a           0
==============================  ============  ============  ============

The run took 16 minutes, of which detailed routing 7.5 and global routing 3.
Routing took about 35 ps of hold from the SRAM data inputs, which global
route had repaired to the 0.05 ns margin, so the margin was raised to 0.1 ns
for the tile (run 021).
