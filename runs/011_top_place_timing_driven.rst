Run 011: Top Global Placement, Timing-Driven
============================================

1 Run
=====

The top was placed again with ``GPL_TIMING_DRIVEN = 1`` in a variant folder,
to see whether timing-driven global placement would pull the scale multiply
of run 010 towards the spine.

2 Tool output
=============

.. code-block:: text

   Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   12# gpl::TimingBase::executeTimingDriven(bool)
   Command terminated by signal 6

3 Result
========

The placer stops in OpenSTA's required-time pass, the same assertion that
stops the stage reports at the top (``SKIP_REPORT_METRICS = 1``). Timing-driven
placement stays off at both levels, and nothing was measured.
