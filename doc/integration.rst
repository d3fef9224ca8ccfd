==============================
Covey-DBF Integration Notes
==============================

1 Design
========

Covey-DBF forms one partial receive beam from the 16 elements of its chip and
adds it to the partial beam of the chip upstream. A panel row chains 16 chips.
Chip 0 starts the row, and the beam of chip 15 is the row's beam. Every chip
adds a fixed latency, 17 cycles from its elements and A + 6 or A + 7 cycles
from its cascade input at alignment A, as its phase setting and the phase of
its cascade clock give (the specification, Sections 3.5, 5.4 and 5.5).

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
5     Write ``CASC_ALIGN``, ``CASC_PHASE`` and
      ``SWITCH_DELAY`` (Sections 5 and 6), then
      write 1 to ``CTRL.CASC_RESET``
6     Write 0xF to ``TILE_RUN``                     ``TILE_STATUS`` bits 11:8 read 0
7     Write the beam states through ``STATE0`` to   every write returns OKAY
      ``STATE3``
8     Write 1 to ``CTRL.COMMIT``                    ``TILE_STATUS`` bit 12 and bits 7:4 read 1, about
                                                    300 cycles later
9     Wait for the link (chips 1 to 15)             ``CASC_STATUS`` bit 0 reads 1 and bits 16:8 read
                                                    A - 3 + S, then write 0x6 to clear ``LOST`` and
                                                    ``UNSAFE``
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
reload rules keep each tile's shadow current (Section 7.2), which also gives
how early before an apply a beam-state or table write must complete to be
used by it.

``CASC_ALIGN`` and ``CASC_PHASE`` are used when the link comes up (Section
5.2). After a change on a running link, a write of 1 to ``CTRL.CASC_RESET``
makes the link realign with the new values. The link comes up once the write count has made 256
successive steps, about 1.9 us after the upstream clock starts or the cascade
domain leaves reset.

Strobes written to chip 0 must be at least 512 cycles apart (Section 7.1),
which is 256 ``clk_cfg`` cycles. A strobe that arrives while a switch is
pending is ignored and sets ``SEQ_STATUS.OVERRUN``.

5 Cascade phase calibration
===========================

5.1 Procedure
-------------

The phase setting S in ``CASC_PHASE`` selects the sampler of the cascade
count that sets the lag at link-up (the specification, Section 5.5). It is
found once for each board, for chips 1 to 15, and kept in the board's
configuration, from which step 5 of Section 4 writes it. Chip 0 has no link
and keeps S = 0. The calibration of one chip takes the steps of the
following table, with the row running and its clocks at their working
frequency.

====  ==============================================  ==============================================
Step  Action                                          Done when
====  ==============================================  ==============================================
1     Bring the chip up with ``CASC_PHASE`` at 0      ``CASC_STATUS`` bit 0 reads 1, or 10 us have
                                                      passed
2     Read ``CASC_STATUS`` 16 times and note bit 3    PHASE, if every read gives the same value
      (PHASE)
3     Write 0x6 to ``CASC_STATUS``, wait 1 s and      bit 2 (UNSAFE) reads 0: S = 0 is kept
      read it
4     Otherwise write 1 to ``CASC_PHASE`` and 1 to    bit 2 reads 0 and bit 0 reads 1
      ``CTRL.CASC_RESET``, then repeat step 3
5     Repeat step 3 with the chosen S at the cold     bit 2 reads 0 at both ends
      and the hot end of the board's range
6     Record S and L (Section 5.2)
====  ==============================================  ==============================================

UNSAFE with S = 0 shows that the ``clk_casc`` edge crosses the rising-edge
sampler's decision point, and the falling-edge sampler's decision point then
lies half a period away. An edge right on the rising-edge decision point can
keep the link down at step 1, because its count then seldom makes 256 even
steps, and step 3 sets UNSAFE all the same. If step 5 sets UNSAFE, the other
setting is tried from step 4. Where both settings set UNSAFE, the phase of
that link moves by half a period or more over the board's range, which is
outside the specification.

The two samplers resolve the phase to half a period only, so a clear UNSAFE
shows that the edge stayed clear of the decision point through the run, not
by how far. The calibration is repeated after a change of the board, of a
chip of the row or of the source or routing of the sample clocks, and
whenever UNSAFE reads 1 in operation. Software reads UNSAFE after every
link-up and at intervals, and clears it after each read.

5.2 Latency of a chip
---------------------

The cascade latency L of a chip follows from S and PHASE as given in the
following table (the specification, Section 5.4). A PHASE that does not read
steadily at step 2 shows an edge on one of the two decision points. On the
falling-edge one S stays 0. On the rising-edge one S is 1, and the edge
reaches the beam A + 6 cycles after the ``clk_sample`` edge that it lies on,
so it is counted in the cycle that starts there and L is A + 6.

===  ==============  ===========
S    PHASE           L
===  ==============  ===========
0    0 or 1          A + 6
1    1               A + 6
1    0               A + 7
1    not steady      A + 6
===  ==============  ===========

6 Switch delay
==============

6.1 Rule
--------

Every chip of a row switches on the same sample, after the timing-coherence
scheme of "Improved image quality with new ultrasound imaging techniques",
Section 2.2. The strobe travels down the row with its own sample, so it
reaches chip p one cascade latency L_p after chip p - 1, where L_p is the
latency of chip p (Section 5.2).

If the strobe sets CS of chip 0 in cycle s, it sets CS of chip p in cycle
s + L_1 + ... + L_p. Chip p applies in cycle
s + L_1 + ... + L_p + 2 + ``SWITCH_DELAY`` (Section 7.1). With

    ``SWITCH_DELAY`` of chip p = L_(p+1) + ... + L_15

every chip applies in the cycle in which the strobe reaches chip 15, plus 2.
``SWITCH_DELAY`` is at most 255, so L_1 + ... + L_15 must not exceed 255.
In a row of 16 chips this holds for A up to 10 at any settings, and for A
up to 11 where every L is A + 6.

6.2 Values
----------

The values for the minimum alignment, A = 3, with L = 9 on every chip, are
given in the following table.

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
chip p reaches the end of the row L_(p+1) + ... + L_15 cycles later than one
taken at the same instant on chip 15. The tables therefore add
L_1 + ... + L_p samples to the integer delay of chip p, and at A = 3 with
L = 9 on every chip, chip 15 spends 135 of its 255 samples on this, which
leaves 120 for steering. Every chip at L = 10 raises this to 150.

7 Hand-off views
================

7.1 Files
---------

``make handoff`` runs ``scripts/handoff.sh``, which copies the views of both
levels from their final flow and sign-off runs into ``build/handoff/``, and
``make signoff`` ends with it. Every input is checked before anything is
written, and the script stops with the name of any input that is missing or
empty. The folder is written under a temporary name and replaces the earlier
one only once it is complete.

The files are listed in the following table. <level> is ``dbf_tile`` or
``covey_dbf``, <mode> is ``func`` or ``shift``, <corner> is ``slow``,
``typ`` or ``fast``, and <extraction> is the sign-off corner name
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``. The slow
corner is 1.08 V and 125 C, the typical 1.2 V and 25 C, and the fast 1.32 V
and -40 C.

========================================  ==============================================  ==============================================
File                                      Contents                                        Made by
========================================  ==============================================  ==============================================
``covey_dbf.gds``                         routed top, SRAMs and the four tiles merged     flow, top ``6_final.gds``
``dbf_tile.gds``                          routed tile with its SRAMs                      flow, tile ``6_final.gds``
``<level>_synth.v``                       synthesized netlist                             flow synthesis, ``1_2_yosys.v``
``<level>_final.v``                       routed netlist after the ECO round, tiles as    flow, ``6_final.v``
                                          cells at the top
``<level>.sdc``                           committed constraints of both modes             ``flow/sdc``
``<level>_<mode>_slow_1p08V_125C.sdc``    constraints of one mode as sign-off read them   sign-off run of the level, ``effective.sdc``
                                          at the slow corner                              of the mode at ``slow_1p08V_125C``
``<level>.lef``                           abstract                                        ``flow/scripts/write_views.tcl``
``<level>_<corner>.lib``                  timing view of one corner                       ``flow/scripts/write_views.tcl``, one corner
                                                                                          a session
``<level>_<extraction>.spef``             parasitics                                      extraction of the level's whole sign-off run
``<level>_report.json``                   verdict, checks with their items, figures       sign-off run of the level
``<level>_signoff.txt``                   verdict line, checks with their status and      ``scripts/handoff.sh``, from the report
                                          failed items, figures
``restart_results.rst``                   Covey-DBF Tile Stop and Restart Results         ``scripts/restart_results.py``
``timing_checks.rst``                     Covey-DBF Gating, Recovery and Removal Timing   ``scripts/timing_checks_report.py``
``MANIFEST.sha256``                       sha256 of every other file                      ``scripts/handoff.sh``
``MANIFEST.txt``                          each file with its size, contents, maker,       ``scripts/handoff.sh``
                                          source and date
========================================  ==============================================  ==============================================

``MANIFEST.txt`` also states whether each file is listed, with the same
sha256, among the inputs that a sign-off report records. A flow result that
differs from the one that sign-off read was made after that run and is not
covered by its verdict.

The abstracts block every layer up to TopMetal1 apart from the pins. The
committed constraints read the mode from ``SIGNOFF_MODE`` and take ``func``
when it is unset. The effective constraints are taken from the slow corner,
because the reference pins of the port delays differ from corner to corner.
The tile's timing views are timed on the parasitics of the tile's sign-off
extraction, with the 1.05 and 0.95 derates of its constraints, and the top's
on the flow's own extraction (``6_final.spef``). Each view is written
once for each input slew of ``VIEWS_SLEWS`` (0.01, 0.1, 0.2, 0.4 and
0.8 ns, ``flow/dbf_tile/views.mk``), a session each, and
``flow/scripts/view_tables.py`` joins them, so that each setup and hold
constraint is a table over the constrained pin's slew and the top is
timed at the slew that it delivers at each pin (from commit 1a0568b; the
views of run 058 timed setup at 0.8 ns and hold at 0.01 ns for every
pin). The tile's inputs keep a ``max_transition`` of 0.8 ns. Every view
is written with ``scan_en`` free of its func-mode case analysis, so that it
carries the setup and hold constraints of ``scan_en``, which sign-off times
in shift mode against ``clk_scan`` at half the scan period. The tile's
views are timed with the slew that the top delivers at the tile's clock
pin (``VIEWS_CLOCK_SLEW_<corner>``: 0.14 ns slow, 0.09 ns typical,
0.055 ns fast; run 059's top delivers 0.120 to 0.142 ns and 0.047 to
0.060 ns), since their clock insertion and constraints count the clock
edge through the tile's tree (from commit cad1278). The top's own views
are timed with an ideal edge at its clock ports, which the chip's clock
tree replaces. The tile's views can also be
written from its clock tree stage (``make tile-abstract
TILE_VIEW_STAGE=cts``) so that the top can start before the tile is routed.

The Liberty views count the tiles as their own timing models. For timing
through the tiles, the netlists and SPEF files of both levels are read and
linked flat (``scripts/flat_timing.sh``), from the folders that the sign-off
tool writes under ``build/signoff/<design>/``.

7.2 Integration conditions
--------------------------

The block meets its specification only where the conditions of the
following table hold. Each is given in full in the section cited.

==================  ========================================================  ==============================
Subject             Condition                                                 Given in
==================  ========================================================  ==============================
Row connection      The beam interface of chip p drives the cascade           Section 2.1
                    interface of chip p + 1 (35 wires). On chip 0,
                    ``clk_casc`` and every ``casc_*`` input are tied low.
Link timing         The sending chip's slow-corner output time from           Section 2.2, the interface,
                    ``covey_dbf_slow.lib`` plus the board skew of data        Section 1
                    against clock stays within 3.7 ns. The 35 wires are
                    one length-matched group, and the clock never arrives
                    later than its data.
Cascade phase       The phase setting S of chips 1 to 15 is calibrated        Section 5, the specification,
                    for each board and written at step 5 of the bring-up,     Section 5.5
                    so that the ``clk_casc`` edge stays outside the 1.0 ns
                    guard band of the selected sampler.
Switch delay        The cascade latencies L_1 to L_15 of a row add up to      Section 6.1
                    at most 255.
Strobe spacing      Strobes written to chip 0 are at least 512                Section 4, the specification,
                    ``clk_sample`` cycles apart.                              Section 7.1
Tile stop           A stopped tile leaves the beam from cycle R + 7, and an   the specification, Sections
                    access to it completes with SLVERR.                       6.2 and 6.6
Tile restart        A restarted tile's term returns in the beam at cycle      Section 4, the specification,
                    R + 301 (at most 320), and a commit takes every running   Sections 6.3 and 6.4,
                    tile out of the sum for 294 cycles. Beam states are       Covey-DBF Tile Stop and
                    written after the tiles run and before the commit.        Restart Results, Section 2
Functional reset    ``rst_n`` is asserted low and released while              Section 3, the specification,
                    ``clk_sample`` runs. The AXI ports accept nothing until   Sections 9.1 and 9.2
                    the ``clk_cfg`` domain has left reset.
Scan mode           ``scan_mode`` is held at 1 from before the first shift    Section 8
                    to the end of the pattern set, and changes only while
                    ``rst_n`` is low.
Reset in shift      In shift mode the tester drives ``rst_n`` in step with    the interface, Section 5,
                    ``clk_scan``, changing it only within the first half of   Covey-DBF Gating, Recovery
                    the 40 ns scan period after a rising edge, so that its    and Removal Timing, Section 2
                    release meets recovery and removal at every register.
Scan ports          ``scan_in``, ``scan_en`` and ``scan_out`` are timed at    the interface, Section 1
                    half the 40 ns scan period.
==================  ========================================================  ==============================

7.3 Open items
--------------

The hand-off described below is that of release 1.3 (run 065: ``make -k
signoff`` from an empty build folder, commit 01b9dd6; run record 065),
with the top RTL of commit 60f4895 (specification, Sections 6.3 and 7.2)
and ``scan_en`` timed in shift mode at both levels. It carries both levels
at SIGNOFF PASS, in their whole runs and in their release runs, and every
one of the project's own checks passes in the same run: flat timing of the
top with the tiles' netlists meets every path in func and shift at both
corners with a clock skew of 0.532 ns (slow) against 0.6 ns, the strict
antenna deck finds no item, and the tile's views agree with flat timing at
every tile pin to within 0.050 ns (worst 0.048 ns). Release 1.2's
hand-off (run 060) carries the top RTL of d6ae4a7 and is replaced by it.
Open, with no check failing:

- The views assume the clock slew that the top delivers at the tile's
  clock pin (Section 7.1); a top whose clock trunks change is to be
  compared again (``make check-boundary``) and timed flat.
- Sign-off's port budgets at the top count from the mean clock arrival
  over the top's registers only; over every register of the flat design
  the same budgets would move by up to 0.352 ns (``clk_tile0``, func,
  slow). Flat timing, with its own mean, passes.
- The ``clk_beam`` port buffer hangs one clock stage above the beam
  registers' earliest leaf (specification, Section 8.1), so that stage
  counts against the beam outputs' setup budget; flat timing gives them
  setup +2.627 ns (slow) and hold +0.198 ns (fast).
- The flat skew has 0.092 ns of margin against 0.6 ns.

The hand-off of run 058 (release 1.1) had the boundary comparison open
(0.255 ns on 474 pins). The hand-off of run 054 (release 1.0) had a flat skew of 1.048 ns and 6
strict antenna items, closed in runs 055 to 058.

8 Test mode
===========

In test, ``scan_mode`` is held at 1 from before the first shift to the end of
the pattern set. It selects ``clk_scan`` for every clock, forces every clock
gate on whatever ``TILE_RUN`` holds, and takes every domain's reset straight
from ``rst_n``. ``rst_n`` is therefore held high while shifting and
capturing, and a low ``rst_n`` clears every domain at once. The tester
drives ``rst_n`` in step with ``clk_scan``, like ``scan_in``, and the
inverter of the cascade's falling-edge sampler passes the clock uninverted,
so that every register shifts on the rising edge.

The seven chains are listed in the interface, Section 5. ``scan_in``,
``scan_en``, ``rst_n`` and ``scan_out`` are timed at half the 40 ns scan
period.

The test multiplexers are plain multiplexers and can glitch when their
select changes. ``scan_mode`` therefore changes only while ``rst_n`` is low,
so that every register is held in reset through the change. The SRAMs' BIST ports are tied off. The state
SRAMs can be tested through the ``STATE`` windows in functional mode, while
the delay lines and the cascade buffer are reached only through the data path.

9 Known limitations
===================

The limitations that affect a row are the following.

- The phase setting holds the latency fixed only while the ``clk_casc`` edge
  stays clear of the selected sampler's decision point (the specification,
  Section 5.5). An edge that drifts onto it after the calibration sets
  UNSAFE, and the next link-up can then choose a lag one cycle apart, which
  moves the upstream partial beam and the strobe of that chip by one sample.
  Software recalibrates the chip when UNSAFE reads 1.
- A stop of ``clk_casc`` for exactly one cycle is not seen as a loss
  (Section 5.3). It shifts the cascade term and the strobe by one sample until
  the next realignment, which a write of 1 to ``CTRL.CASC_RESET`` forces.
