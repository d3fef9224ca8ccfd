Run 043: Global-Route Layer Reserve of the Top (Development, Stopped)
=====================================================================

1 Run
=====

A development run at commit 8546b37, by hand and outside the flow's
stamps, on the clock-tree database (``4_cts.odb``) of run 040. Each trial
set the global router's layer adjustments on a copy of that database and
ran the flow's global-route step; one trial went on into detailed routing
at six threads.

2 Finding
=========

The top's configuration sets ``ROUTING_LAYER_ADJUSTMENT = 0.2``, with a
comment that the placed top routed globally with no overflow at that
value. The value never took effect. The kit's platform configuration sets
``FASTROUTE_TCL`` to its own script, which reserves a flat 0.05 on every
layer, and the flow's floorplan step sources that script in place of the
adjustment whenever it is set (the floorplan log of runs 038 and 040
names it). The adjustment is kept in the database, and global routing used the 0.05
reserve (whether the placer's routability estimate did too was not
checked): the global router's resource table shows 6 to 7 % less
than the layers' tracks on Metal2 to Metal5, which is the 0.05 and the
blockages. The tile sets ``FASTROUTE_TCL`` to the project's own script and
is not affected.

3 Tool output
=============

.. code-block:: text

   layer adjustments                     overflow   wire (um)    notes
   0.05 (runs 038, 040)                  0          1,686,340
   0.2 on every layer                    0          1,737,583    the repair after global routing
                                                                 then left one buffer unplaced (DPL-0036)
   0.3 Metal2, 0.2 Metal3, 0.1 above     8          1,757,779
   0.65 Metal2, 0.5 Metal3, 0.15 above   12,106     2,391,775    the tile's values

   detailed routing, first pass, six threads
   0.05 (run 042, same as run 040)       20,893 violations, 28 min
   0.2, global-route repair skipped      16,085 violations, 36 min

4 Result
========

On a placement made with the 0.05 reserve, a flat 0.2 still routes
globally with no overflow, and the detailed router's first pass finds a
quarter fewer violations, but takes longer. The trial was stopped after
that pass to free the cores for run 040, so its effect on the route's
2 h 59 min is not known. The tile's reserves overflow the top by 12,106,
which shows how little room the spine has. The configuration's comment is
wrong and stays so until the top is rebuilt: changing the setting changes
every stage of the top. The next build of the top should name its own
``FASTROUTE_TCL`` with the reserve it means, and judge it at global route
and on the first passes of the detailed router.
