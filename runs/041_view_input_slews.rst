Run 041: Tile Views at the Input Slews that the Top Delivers
============================================================

1 Run
=====

A development run on design review case L3, made with the scripts in
``runs/dev/041`` (not part of the flow) at commit 8546b37. It used the
same inputs as the development run of ``make check-boundary`` in run 038's
record: the top of run 033 and the tile database that runs 034, 037 and
038 share (the same ``6_final.odb``, byte for byte), each with the folder
of its whole sign-off run.

1. ``pin_slews.tcl`` timed the flat design (the top's and the tiles'
   netlists on sign-off's extraction, func mode) at the slow and the fast
   corner and wrote the largest and the smallest slew at the first cells
   behind each tile input, over the four tiles.
2. ``run_views.sh`` wrote the tile's views again as the flow does
   (``write_views.tcl``, one session a corner, on sign-off's extraction),
   with the patch ``write_views_slews.patch``: each input takes its own
   input transition, the largest of step 1 in one session and the
   smallest in another.
3. ``merge_views.py`` took the setup constraints from the first view and
   the hold constraints from the second, and ``view_derates.py`` folded
   the derates in as the flow does.
4. ``scripts/boundary_timing.sh`` compared hierarchical with flat slack
   at every tile pin on these views.

2 Tool output
=============

The flow's views give every input the single transition of 0.8 ns that
``flow/dbf_tile/views.mk`` sets. Flat timing gives much less at the
element inputs, and less at most access inputs:

.. code-block:: text

   input class   slow corner (ns)     fast corner (ns)
                 smallest  largest    smallest  largest
   elem_i, q     0.047     0.121      0.018     0.043
   acc_wdata     0.212     0.882      0.068     0.605
   acc_index     0.261     0.514      0.155     0.326
   rst_n         0.093     1.182      0.043     0.463
   scan_in       0.056     1.244      0.022     0.419

The views are scalar: ``write_timing_model`` writes one setup and one hold
value an input, computed at the transition that the session sets, so the
top reads the 0.8 ns figure whatever slew it delivers. At ``elem_i[0]``
the slow view's hold constraint was 0.139 ns at 0.8 ns and 0.370 ns at the
delivered slew.

Largest difference between hierarchical and flat slack by input class
(ns), the flow's views against those of this run:

.. code-block:: text

   mode   corner  check  class       flow views  run 041
   func   slow    setup  elem_i, q   0.360       0.058
   func   slow    hold   elem_i, q   0.341       0.051
   func   fast    setup  elem_i, q   0.208       0.007
   func   fast    hold   elem_i, q   0.175       0.015
   func   slow    setup  acc_wdata   0.242       0.219
   func   slow    hold   acc_wdata   0.264       0.141
   func   fast    hold   acc_wdata   0.159       0.071
   shift  slow    hold   elem_i, q   0.412       0.122
   func   slow    setup  rst_n       0.187       0.247
   func   slow    setup  scan_in     1.662       1.794
   func   slow    setup  acc_rdata,  0.098       0.098
                         sum_i, q,
                         scan_out

   BOUNDARY FAIL: 0 input problems, 1275 differences above 0.050 ns   (flow views)
   BOUNDARY FAIL: 0 input problems, 308 differences above 0.050 ns    (run 041)

3 Diagnosis
===========

The single input transition at which the views are written is the main
cause of L3 at the element inputs: with the delivered slews, their
difference falls from 0.36 ns to 0.06 ns at the slow corner and to under
0.02 ns at the fast one in func mode. The access inputs improve less,
because the transition of step 1 is taken behind the tile's own wiring
from the pin (up to 0.34 pF), so the view's session, which applies it at
the pin and then adds that wiring, is still too slow there. Three classes
are not explained by the slew:

- ``scan_in`` in func mode (1.8 ns at the slow corner), where the view
  keeps a setup constraint through the scan path and flat timing does not
  time that path the same way;
- the outputs (``acc_rdata``, ``sum_i``, ``sum_q``, ``scan_out``), 0.07 to
  0.10 ns in setup at the slow corner with either view, which the input
  slew cannot change;
- element inputs in shift mode at the slow corner (0.12 ns in hold).

4 Result
========

Not yet a fix: the flow's views and the top built on them are unchanged.
The fix that this run supports is to write each view twice a corner, at
the largest and the smallest transition that the top delivers at each
input, to take setup from the first and hold from the second, and to
hold the top to the largest by a ``max_transition`` a pin. That changes
the tile's views, so the top is rebuilt from its floorplan. The three
classes of Section 3 need their own diagnosis.
