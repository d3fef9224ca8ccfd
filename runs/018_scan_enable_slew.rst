Run 018: Scan Enable Left Unbuffered
====================================

1 Run
=====

The routed tile of run 017 was read again in a fresh session with its SPEF
at both corners, to confirm the final report's figures and list design-rule
misses.

2 Tool output
=============

.. code-block:: text

   max slew
   Pin                                            Limit    Slew     Slack
   u_fir.filtered_q[3]$_DFF_PN0_/SCE               2.51   38.82   -36.32 (VIOLATED)
   u_fir.g_tap[2].product_q[14]$_DFF_PN0_/SCE      2.51   38.82   -36.32 (VIOLATED)
   ...

3 Diagnosis
===========

The stitch script moves the SCE pin of all 1,278 scan flops onto
``scan_en`` after global placement. The SDC holds ``scan_en`` at 0 by case
analysis in the functional mode, and the flow's repair skips a net that
carries a constant, so the net was never buffered. For the same reason the
shift paths (Q to SCD) had no hold repair. Timing of the functional paths
was not affected, which is why the stage reports did not show it.

4 Fix
=====

The flow reads ``flow/scripts/scan_enable_free.sdc``, which sources the
committed SDC, removes the case analysis on ``scan_en`` and gives it an input
delay of half the period from the level's sample clock, as the scan ports
have. Sign-off and the tile views still use the committed SDC. The placed
check passes with it (no unconstrained endpoint, no unmatched name). Both
levels were run again from synthesis (runs 020 to 022).
