==============================
Covey-DBF Integration Notes
==============================

1 Design
========

Covey-DBF forms one partial receive beam from the 16 elements of its chip and
adds it to the partial beam of the chip upstream. A panel row chains 16 chips.
Chip 0 starts the row, and the beam of chip 15 is the row's beam. Every chip
adds the same fixed latency, 17 cycles from its elements and A + 6 cycles from
its cascade input at alignment A (the specification, Sections 3.5 and 5.4).

2 Connection in a row
=====================

2.1 Signals
-----------

Each chip's beam interface drives the cascade interface of the next chip, as
given in the following table.

===================  ===================  =====
Chip p               Chip p + 1           Width
===================  ===================  =====
``clk_beam``         ``clk_casc``         1
``beam_i``           ``casc_i``           16
``beam_q``           ``casc_q``           16
``beam_valid``       ``casc_valid``       1
``beam_strobe``      ``casc_strobe``      1
===================  ===================  =====

On chip 0, ``clk_casc`` and every ``casc_*`` input are tied low. Its link
then never comes up and its cascade term is 0, and the row's strobes are
written to its ``CTRL.STROBE``.

2.2 Link timing
---------------

The beam outputs are constrained with a 3.3 ns output delay, so their data can
reach the pins up to 4.107 ns after the ``clk_beam`` edge at its pin. The
cascade inputs are constrained for data up to 3.7 ns after the ``clk_casc``
edge at the pin. The budgets alone therefore leave 0.407 ns uncovered, and a
link closes only when the sending chip's slow-corner output time, from its
hand-off timing views, plus the board skew of data against clock stays within
3.7 ns. The 35 wires are routed as one length-matched group, and the clock
must not arrive later than its data because the inputs are timed for hold
with data changing no earlier than the clock edge.

3 Clocks and reset
==================

The clocks at the block's ports are given in the following table.

=================  ===  ==========  ==============================================
Clock              Dir  Frequency   Use
=================  ===  ==========  ==============================================
``clk_sample``     in   135 MHz     from the die's synthesizer, main clock
``clk_casc``       in   135 MHz     ``clk_beam`` of the chip upstream
``clk_beam``       out  135 MHz     to ``clk_casc`` of the chip downstream
``clk_cfg``        out  67.5 MHz    clock of the AXI4-Lite master
``clk_scan``       in   25 MHz      test only
=================  ===  ==========  ==============================================

``clk_casc`` is taken as asynchronous to ``clk_sample``. The AXI master runs
on ``clk_cfg`` from the block, and every ``axi_*`` port is timed against it.

``rst_n`` is asserted low and released while ``clk_sample`` runs. Each domain
leaves reset through its own synchronizer, and the AXI ports accept nothing
until the ``clk_cfg`` domain has left reset. The cascade domain leaves reset
on ``clk_casc``, so on chip 0 it stays in reset.

4 Power-up and configuration
============================

After reset every tile is stopped and out of the sum, and the link is down.
The block is brought up by the steps of the following table, in order. A
cycle is a ``clk_sample`` cycle unless stated.

====  ============================================  ===================================================
Step  Action                                        Done when
====  ============================================  ===================================================
1     Release ``rst_n``                             the first AXI access is accepted
2     Read ``ID``                                   it reads 0x0DBF0100
3     Write ``TILE_SCALE0`` to ``TILE_SCALE3``
4     Write ``SEQ_TABLE0`` to ``SEQ_TABLE15`` and
      ``SEQ_LEN``
5     Write ``CASC_ALIGN`` and ``SWITCH_DELAY``
      (Section 5)
6     Write 0xF to ``TILE_RUN``                     ``TILE_STATUS`` bits 11:8 read 0
7     Write the beam states through ``STATE0`` to   every write returns OKAY
      ``STATE3``
8     Write 1 to ``CTRL.COMMIT``                    ``TILE_STATUS`` bit 12 and bits 7:4 read 1, about
                                                    300 cycles later
9     Wait for the link (chips 1 to 15)             ``CASC_STATUS`` bit 0 reads 1 and bits 16:8 read
                                                    A - 3, then write 1 to bit 1 to clear ``LOST``
10    Once every link of the row is up, write 1     ``SEQ_STATUS`` switch count steps
      to ``CTRL.STROBE`` of chip 0 for each switch
====  ============================================  ===================================================

The beam states are written after the tiles run, because an access to a
stopped tile completes with SLVERR (the specification, Section 6.6). The
tiles stay out of the sum until the commit of step 8, so the unwritten SRAM
contents that the restart loads never reach the beam (Section 6.1).

A commit takes every running tile out of the sum from the cycle after it until
its refill ends, 294 cycles in all (Section 6.4). After set-up it is used only
where that gap in the beam is acceptable, for example to take a new table into
use at once. Sequenced switches need no commit, since the prefetch and the
reload rules keep each tile's shadow current (Section 7.2). Beam-state writes
that complete within 16 cycles before an apply can miss it.

``CASC_ALIGN`` is used when the link comes up (Section 5.2). After a change on
a running link, a write of 1 to ``CTRL.CASC_RESET`` makes the link realign
with the new value. The link comes up once the write count has made 256
successive steps, about 1.9 us after the upstream clock starts or the cascade
domain leaves reset.

Strobes written to chip 0 must be at least 512 cycles apart (Section 7.1),
which is 256 ``clk_cfg`` cycles. A strobe that arrives while a switch is
pending is ignored and sets ``SEQ_STATUS.OVERRUN``.

5 Switch delay
==============

5.1 Rule
--------

Every chip of a row switches on the same sample, after the timing-coherence
scheme of "Improved image quality with new ultrasound imaging techniques",
Section 2.2. The strobe travels down the row with its own sample, so it
reaches each chip one cascade latency L after the chip before. With the same
alignment A on every chip, L = A + 6 (the specification, Section 5.4).

If the strobe sets CS of chip 0 in cycle s, it sets CS of chip p in cycle
s + pL. Chip p applies in cycle s + pL + 2 + ``SWITCH_DELAY`` (Section 7.1).
With

    ``SWITCH_DELAY`` of chip p = (15 - p) x L

every chip applies in cycle s + 15L + 2, on the sample where the strobe
reaches chip 15. ``SWITCH_DELAY`` is at most 255, so 15L must not exceed 255,
and A must not exceed 11 in a row of 16 chips.

5.2 Values
----------

The values for the minimum alignment, A = 3 and L = 9, are given in the
following table.

====  ================  ====  ================
p     ``SWITCH_DELAY``  p     ``SWITCH_DELAY``
====  ================  ====  ================
0     135               8     63
1     126               9     54
2     117               10    45
3     108               11    36
4     99                12    27
5     90                13    18
6     81                14    9
7     72                15    0
====  ================  ====  ================

The fixed latencies also enter the panel's delay tables. A sample taken on
chip p reaches the end of the row (15 - p)L cycles later than one taken at the
same instant on chip 15. The tables therefore add pL samples to the integer
delay of chip p, and at A = 3 chip 15 spends 135 of its 255 samples on this,
which leaves 120 for steering.

6 Hand-off views
================

``make handoff`` collects the views of both levels in ``build/handoff/``,
each file named after its level, and ``make signoff`` ends with it. The
views are listed in the following table. The slow corner is 1.08 V and
125 C, the typical 1.2 V and 25 C, and the fast 1.32 V and -40 C.

================  ==============================================  ==============================================
View              Files                                           Source
================  ==============================================  ==============================================
GDS               ``dbf_tile.gds``, ``covey_dbf.gds``             routed level, SRAMs and, at the top, tiles merged
Netlist           ``dbf_tile.v``, ``covey_dbf.v``                 routed level, tiles as cells at the top
SPEF              ``<level>_<corner>.spef``                       extraction of the level's whole sign-off run
Abstract          ``dbf_tile.lef``, ``covey_dbf.lef``             routed level
Liberty           ``<level>_slow.lib``, ``<level>_typ.lib``,      routed level with its extracted parasitics,
                  ``<level>_fast.lib``                            one corner a session
Constraints       ``dbf_tile.sdc``, ``covey_dbf.sdc``             ``flow/sdc``, both modes in one file
================  ==============================================  ==============================================

The abstracts block every layer up to TopMetal1 apart from the pins. The
constraints read the mode from ``SIGNOFF_MODE`` and take ``func`` when it is
unset. The tile's views can also be written from its clock tree stage
(``make tile-abstract TILE_VIEW_STAGE=cts``) so that the top can start
before the tile is routed.

The Liberty views count the tiles as their own timing models. For timing
through the tiles, the netlists and SPEF files of both levels are read and
linked flat (``scripts/flat_timing.sh``), from the folders that the sign-off
tool writes under ``build/signoff/<design>/``.

7 Test mode
===========

In test, ``scan_mode`` is held at 1 from before the first shift to the end of
the pattern set. It selects ``clk_scan`` for every clock, forces every clock
gate on whatever ``TILE_RUN`` holds, and takes every domain's reset straight
from ``rst_n``. ``rst_n`` is therefore held high while shifting and
capturing, and a low ``rst_n`` clears every domain at once.

The seven chains are listed in the interface, Section 5. ``scan_in``,
``scan_en`` and ``scan_out`` are timed at half the 40 ns scan period.

The test multiplexers are plain multiplexers and can glitch when their
select changes. ``scan_mode`` therefore changes only while ``rst_n`` is low,
so that every register is held in reset through the change. The SRAMs' BIST ports are tied off. The state
SRAMs can be tested through the ``STATE`` windows in functional mode, while
the delay lines and the cascade buffer are reached only through the data path.

8 Known limitations
===================

The limitations that affect a row are the following.

- A ``clk_casc`` edge within the synchronizer's resolution window of the
  ``clk_sample`` edge can make a link-up choose a lag one cycle from the
  usual one (the specification, Section 5.4). The cascade latency and the
  strobe of that chip then move by one sample, so the upstream partial beam
  is added one sample off and every chip downstream switches one sample off,
  until the next link-up. The stated latency holds
  for a ``clk_casc`` edge 0.5 ns to 6.5 ns after the ``clk_sample`` edge, and
  no status bit shows which lag a link-up chose.
- A stop of ``clk_casc`` for exactly one cycle is not seen as a loss
  (Section 5.3). It shifts the cascade term and the strobe by one sample until
  the next realignment, which a write of 1 to ``CTRL.CASC_RESET`` forces.
