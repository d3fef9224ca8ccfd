Run 024: Tile to GDS with a Buffer on scan_out
==============================================

The tile was run again from global placement to GDS and its views (8
threads, 15 minutes) after the scan stitch gained a buffer between the last
chain flop and ``scan_out`` (run 023). The final report reads a worst setup
slack of 0.18 ns, no negative TNS, no router DRC and 57 % utilization, with
the same cell count as run 021 plus the port buffer. Its whole sign-off run
is recorded in the README once it has finished.
