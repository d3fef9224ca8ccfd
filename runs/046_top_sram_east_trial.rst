Run 046: Floorplan Trial with the Cascade SRAM 240 um East (Not Kept)
=====================================================================

1 Run
=====

A development run on a copy of commit 56145e8 in a build folder of its
own, with the tile of run 045, to give the west end of the band its full
200 um height (design review L15). The macro placement script placed the
cascade SRAM 500 sites (240 um) east of the core's west edge instead of at
it. The top went through placement and the clock tree stage, and global
routing was tried by hand on the clock tree database after the pre-route
hook, with the cascade-input diodes placed (``TOP_CASCADE_DIODES=1``).

The first clock tree start stopped on two faults of the flow that this
floorplan showed: ``FLW-0960`` (placement repair had put a wire buffer
between the ``clk_scan`` port buffer and the ``clk_cfg`` test multiplexer)
and ``DPL-0036`` on two wire buffers in the flow's own legalization at the
default reach. Both are fixed in the flow (commit 0cbfa9e). A second
attempt also placed the ``clk_casc`` multiplexer beside its pin (it had
gone to x = 1,162 um, 0.33 pF and 1.52 ns from the port).

2 Tool output
=============

The results of the two attempts are compared with run 044 in the
following table (clock tree stage, slow corner, placement parasitics;
global routing at three threads, 30 iterations).

===============================  ===========  ===========  ===========
Figure                           Run 044      Trial 1      Trial 2
===============================  ===========  ===========  ===========
Cascade SRAM x (um)              9.6          249.6        249.6
``clk_casc`` multiplexer         placed       placed       fixed at pin
Cascade-input diodes             125          192          211
Overflow at 0.2                  4,591        195          n/a
Overflow at 0.05                 578 *        0            0
``clk_sample`` setup (ns)        -0.71        -0.66        -2.32
``clk_casc`` setup (ns)          -0.41        -2.94        -2.37
Func hold after repair (ns)      +0.050       -0.850       -0.892
===============================  ===========  ===========  ===========

``*`` A sum over the congestion report (run 044, Section 3).

3 Result
========

With the SRAM moved east the corner routes globally with every
cascade-input diode at the kit's reserve, so its room is the cause of
run 044's overflow. The trial is not kept: the cascade paths grew too long.
In both attempts the capture registers missed setup and hold at once on
the cascade inputs (hold repair stopped at -0.85 ns), and the second
attempt's placement left the cascade flag array at -4.28 ns before the tree
and slews up to 4.84 ns on the ``scan_mode`` net. A floorplan that gives
the corner room must keep the capture registers, the flag array and the
SRAM's pins together, which this trial did not attempt.
