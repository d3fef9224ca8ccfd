Run 039: Release Run of the Tile
================================

1 Run
=====

The tile database of run 038 was judged by ``signoff run --release -j 5
signoff/dbf_tile.toml`` at commit c06dfff, whose pending list no longer
holds the tile's gate-level row. The release bars leave no item open, and
the record check compares the run's figures with ``runs/signoff.csv`` as
run 038 wrote it.

2 Tool output
=============

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 4281 s
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbf_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Result
========

The tile is signed off with the figures of the following table.

==================================  ==========
Figure                              Run 039
==================================  ==========
Setup slack, func, slow (ns)        0.377
Hold slack, func, fast (ns)         0.092
Clock skew, latency (ns)            0.173, 1.54
Static IR drop                      0.098 %
Logic cells, registers              17,206, 1,278
Mutants caught, control             96.7 %, 95 %
Lines and branches covered          100 %, 100 %
DRC and router violations           0 and 0
==================================  ==========

Run 038's whole tile run on the same database ended in SIGNOFF FAIL on one
item only: its pending list, read at commit a6ea178, still held the
gate-level row, and gatesim failed with "nothing fails under the pending row
dbf_tile:gatesim: remove the row". Every other check passed there too.
