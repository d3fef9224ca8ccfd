Run 006: Top Global Route with a Flat Adjustment
================================================

1 Run
=====

The placed top was routed globally twice on the views of the placed tile.
Run 005 used the tile's layer adjustments (0.65 on Metal2, 0.5 on Metal3 and
0.15 above), and run 006 a flat 0.2 on every layer.

2 Tool output
=============

Run 005:

.. code-block:: text

   Layer      Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Metal2        69608    33813      48.58%       1 /  2 / 920
   Metal3       117647    48565      41.28%       2 /  1 / 591
   Metal4       171296    57125      33.35%       0 /  2 / 576
   Total        592760   179417      30.27%       5 /  7 / 2264

Run 006:

.. code-block:: text

   Metal2       167837    57169      34.06%       0 /  0 /  0
   Metal3       187478    45313      24.17%       0 /  0 /  0
   Total        745238   156316      20.98%       0 /  0 /  0

3 Diagnosis
===========

Every north-south net of the top runs in the east spine, over which the tile
abstracts leave no tracks. The tile's pin-access reserve on Metal2 and Metal3
takes half the spine's vertical capacity there, and the overflow sits at the
spine's narrowest rows.

4 Result
========

The top keeps ``ROUTING_LAYER_ADJUSTMENT = 0.2``, and the tile keeps its
own adjustments, which are needed for its pin access.

==========================  ============  ============
Top global route            Run 005       Run 006
==========================  ============  ============
Adjustment                  tile's        flat 0.2
Overflow                    2,264         0
Wire length (um)            1,726,344     1,437,566
==========================  ============  ============
