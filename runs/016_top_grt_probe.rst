Run 016: Top Global Route on a Trial Tree
=========================================

1 Run
=====

The last trial tree of run 014 (tile gates ``FIRM``, no insertion
balancing, no post-tree repair) was routed globally in a scratch variant,
with the repair and antenna steps of the stage skipped, to check the east
spine against the specification's routing requirement with clock buffers in
place. The top keeps the flat adjustment of 0.2 from run 006.

2 Tool output
=============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          197377         56380           28.56%             0 /  0 /  0
   Metal3          229925         50851           22.12%             0 /  0 /  0
   Metal4          197748         38319           19.38%             0 /  0 /  0
   Metal5          231168          8481            3.67%             0 /  0 /  0
   TopMetal1        31718          2767            8.72%             0 /  0 /  0
   Total           887936        156798           17.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1450072 um

3 Result
========

The spine routes globally with no overflow. The timing of this tree is not
usable (run 014), so no slack is given, and repair buffers from a working
tree will add to the demand.
