Run 023: Whole Sign-Off of the Routed Tile
==========================================

1 Run
=====

``signoff run signoff/dbf_tile.toml`` was run in full on the tile of run 021
(4 threads, 58 minutes, most of it in the kit's DRC deck).

2 Tool output
=============

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3295 s
   PASS  lvs          11 of 11 items passed, 538 s
   PASS  slack        42 of 42 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1294 s
   FAIL  electrical   18 of 19 items passed, 873 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
   FAIL  gatesim      0 of 16 items passed, 1298 s
           fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL [workload]
           cycle 1: AXI ready high while rst_n is low
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dbf_tile: run once with --record
   SIGNOFF FAIL dbf_tile (not signed off): 27 passed; failed: gatesim, electrical, record

3 Diagnosis and fixes
=====================

The scan stitch connected the last flop of the chain straight to the
``scan_out`` port, so the port had no buffer of its own. The stitch now puts a
``sg13g2_buf_2`` at the port (run 024).

The testbench held ``rst_n`` low from time zero. A design that starts from
random values, as the gate-level runs do, saw no falling edge, so its
asynchronous resets acted only on the first clock edge, and the AXI ready
flops were still high in cycle 1. ``rst_n`` now starts high and falls half a
nanosecond later (commit 1dc812e). The RTL runs passed either way.

``runs/signoff.csv`` did not exist yet, so the record check had nothing to
compare with.

4 Figures
=========

The main figures of the run are given in the following table.

==============================  ==================
Figure                          Run 023
==============================  ==================
Setup slack, slow (ns)          0.170
Hold slack, fast (ns)           0.028
Clock latency, slow (ns)        1.55
Clock skew (ns)                 0.157
Static IR drop                  0.10 % (1.25 mV)
Power, workload (mW)            30.3
DRC violations                  0
Macro area (um2)                189,447
Utilization                     57.2 %
==============================  ==================
