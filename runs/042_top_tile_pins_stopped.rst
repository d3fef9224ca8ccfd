Run 042: Top with the Tile's East Pins Spread (Stopped, Invalid)
================================================================

1 Run
=====

A development run at commit 8546b37, by hand and at six threads, outside
the flow's stamps: the top's synthesized database of run 040 was copied
into a scratch folder and built from floorplan to detailed routing with
``ADDITIONAL_LEFS`` naming an edited copy of the tile's LEF, whose 118
east pins stood at four Metal3 tracks (1.68 um) over 197 um in place of
two tracks (0.84 um) over 98 um.

2 Result
========

The edit did not reach the layout. The synthesized database
(``1_synth.odb``) already holds the tile's master with its pins, and the
floorplan reads that database, not the LEF, so the run repeated run 040
at six threads. Its global route was the same to the last micrometre of
wire (1,686,340 um), and its first two passes of the detailed router
ended with the same counts as run 040 at eight threads (20,893 and 13,435
violations, 28 and 30 minutes a pass against 24 and 19). The run was
stopped there. The question of the pins stays open; a test needs the
tile's pins changed in its own floorplan and the tile rebuilt.
