==========================================
Covey-DBF Receive Beamformer Specification
==========================================

1 Design
========

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip, and sends the sum downstream as 16-bit I/Q at one complex
sample per cycle.

The block is the top level ``covey_dbf`` with four copies of the hardened tile
partition ``dbf_tile``. Tile t takes elements 4t to 4t+3. The top holds the
tile sample registers, the per-tile scale, the sum with the cascade input,
the cascade alignment buffer, the beam-state sequencer, the AXI4-Lite slave
and the clock and reset controller.

The RTL is frozen at commit d6ae4a7. Commit 9a69bd2 added the cascade phase
setting for design review case C3 to the freeze of commit 1dc812e, and
commit d6ae4a7 changed the clock and reset of the phase sampler and the
source of ``cfg_phase`` for the misses of run 040's sign-off run (design
review cases L2, L9 and L10). From that commit
on, a change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and the commit that makes it records that reason.

A user-terminal panel chains 16 chips per row. Each chip's beam interface
connects to the next chip's cascade interface, and every chip adds the same
fixed latency, because the panel's delay tables assume it.

The fixed names are given in the following table.

==========================================  ====================================================
Item                                        Name
==========================================  ====================================================
Top level (module, sign-off configuration)  ``covey_dbf``, ``signoff/covey_dbf.toml``
Tile partition                              ``dbf_tile``, ``signoff/dbf_tile.toml``
Modes                                       ``func``, ``shift``
Clocks in the top SDC                       ``clk_sample``, ``clk_tile0`` to ``clk_tile3``,
                                            ``clk_cfg``, ``clk_cfg_out``, ``clk_casc``,
                                            ``clk_beam``, ``clk_scan``
Clock in the tile SDC                       ``clk_tile``
==========================================  ====================================================

2 Conventions
=============

Cycle n of a clock is the interval that starts at its rising edge n. A
register "holds X in cycle n" when X was taken at edge n. A port value "in
cycle n" is the value presented before edge n+1, and an input register takes
it at edge n+1. Every number is two's complement unless it is called
unsigned. ``>>>`` is an arithmetic shift right. ``sat16(x)`` limits x to
-32768 to 32767. Rounding is half up, by adding half of the dropped weight
before the shift.

3 Data path
===========

3.1 Number formats
------------------

The formats at each point of the data path are listed in the following
table.

==============================  =====================  ==================================
Quantity                        Format                 Meaning
==============================  =====================  ==================================
Element sample                  8 + 8 bits             I and Q
Complex weight                  6 + 6 bits             value / 32, -1 to 31/32
Integer delay D                 8 bits unsigned        0 to 255 samples
Fractional delay F              4 bits unsigned        F/16 of a sample
Tile gain G                     4 bits unsigned        G/8, 0 to 15/8
FIR coefficient                 10 bits                value / 256
Tile output                     16 + 16 bits           saturated
Tile scale (top register)       8 bits unsigned        value / 128
Cascade and beam samples        16 + 16 bits           I in bits 31:16, Q in 15:0 of a word
==============================  =====================  ==================================

3.2 Tile pipeline
-----------------

The tile computes, for a running tile in cycle m, the registers below. W, D,
F and G are the fields of the active state register in the cycle named.
Element e of the tile (0 to 3) is ``elem_i[8e+7:8e]`` and
``elem_q[8e+7:8e]``.

==============  =====================================================================  =========
Register        Value in cycle m+1                                                     Width
==============  =====================================================================  =========
E_e             element e at the port in cycle m                                       8 + 8
PII, PQQ,       E_i*W_i, E_q*W_q, E_i*W_q, E_q*W_i, each of element e in cycle m,      14 each
PIQ, PQI        with W of cycle m
R_e, J_e        PII - PQQ and PIQ + PQI of cycle m                                      15 each
S               I: (sum of R_e + 1) >>> 1, Q: (sum of J_e + 1) >>> 1                    16 + 16
B1, B2          B1 = S of cycle m, B2 = B1 of cycle m                                   32 each
Z1, Z2          Z1 = (D of cycle m equals 0), Z2 = Z1 of cycle m                        1 each
RD              delay-line word read in cycle m-1                                       32
X_k, k >= 1     X_(k-1) of cycle m, where X_0 = u (below) is not a register             32 each
Q_k             C[F][k] * X_k of cycle m, with F of cycle m, for I and Q                26 each
Y               sum over k of Q_k of cycle m                                            29 each
GP              Y * G of cycle m                                                        33 each
O               sat16((GP + 1024) >>> 11) of cycle m; the tile output ``sum_i/q``      16 + 16
==============  =====================================================================  =========

The integer delay line is the two-port 256x32 SRAM. In cycle m, port A writes
S(m) at address wp(m), and port B reads the word at address wp(m) - D(m),
both modulo 256. The write pointer wp counts up by one each cycle from 0
after the tile's reset. The read word arrives after the edge that ends cycle
m and is taken into RD at the next edge, with no logic in between. The
delay-line output is

    u(m) = B2(m) if Z2(m), else RD(m).

For D of at least 1 the read word was written D cycles earlier, so that
u(m) = S(m - 2 - D(m - 2)). A delay of 0 takes the bypass B1, B2 because the
macro does not resolve a read and a write of one address in one cycle. Both
paths have a latency of 2 cycles.

3.3 Fractional-delay FIR
------------------------

The fractional delay is a polyphase FIR with ``FIR_TAPS`` = N taps and 16
coefficient sets, one for each phase F, after the interpolation scheme of
"Improved image quality with new ultrasound imaging techniques", Section 3.3.
Tap k holds u(m - k). Set F interpolates the delay-line output at
c + F/16 samples behind tap 0, where c = floor((N - 1) / 2) is the centre
tap. The coefficients are the Lagrange interpolation weights at the tap
positions 0 to N - 1, evaluated at c + F/16, scaled by 256 and rounded to
the nearest integer. Where the rounded set does not add up to 256, the
largest coefficient takes the difference, so that every set has a gain of
exactly one at DC. Set 0 is 256 on the centre tap and 0 elsewhere, so at
F = 0 the FIR is a pure delay of c samples.

``FIR_TAPS`` is 4, chosen at the first synthesis (Section 10). The table is
generated by ``scripts/fir_coefficients.py``, which also prints it for this
document.

3.4 Top sum
-----------

The top computes, in cycle m of ``clk_sample``, the registers below. term_t
is 1 while tile t is in the sum (Section 6). scale_t is a copy, beside the
tile, of register ``TILE_SCALE[t]`` as it was in the cycle before, so a
write that takes effect in cycle R (Section 8.1) is used by SC from cycle
R + 2.

=========  ==================================================================  ==========
Register   Value in cycle m+1                                                  Width
=========  ==================================================================  ==========
TS_t       O_t of cycle m if term_t in cycle m, else 0                         16 + 16
SC_t       TS_t * scale_t                                                      24 + 24
P01, P23   SC_0 + SC_1, SC_2 + SC_3                                            25 + 25
T01, T23   P01, P23 (transit up the spine)                                     25 + 25
ZS         T01 + T23 + (CT << 7), where CT is the cascade term (Section 5)     27 + 27
BEAM       sat16((ZS + 64) >>> 7); drives ``beam_i`` and ``beam_q``            16 + 16
=========  ==================================================================  ==========

3.5 Element latency
-------------------

An element sample at the port in cycle n reaches the beam port in cycle
n + 17 when the tile runs at D = 0 and F = 0, as counted in the following
table. The requirement is at most 20, and the latency is the same for every
element and every tile.

==========================================  =======  ==========
Stage                                       Level    Cycles
==========================================  =======  ==========
Element input register E                    tile     1
Complex multiply, products then sums        tile     2
Four-element sum S                          tile     1
Integer delay at D = 0 (bypass)             tile     2
FIR centre tap, products, sum               tile     3
Tile gain and output register               tile     2
Tile sample register TS                     top      1
Per-tile scale SC                           top      1
Pair sums P                                 top      1
Transit T                                   top      1
Sum with cascade ZS                         top      1
Round, saturate, beam register              top      1
Total                                                17
==========================================  =======  ==========

``beam_valid`` is 0 while the top's ``clk_sample`` domain is in reset and for
the 17 cycles after its release, and 1 from then on, so the block gives one
beam sample in every cycle.

4 Beam states
=============

4.1 State word
--------------

Each tile's single-port 256x64 SRAM holds 256 beam states. The fields of a
state word are listed in the following table.

=========  ===========================  =====================================
Bits       Field                        Format
=========  ===========================  =====================================
5:0        weight 0, I                  6 bits
11:6       weight 0, Q                  6 bits
23:12      weight 1 (Q in 23:18)        6 + 6 bits
35:24      weight 2                     6 + 6 bits
47:36      weight 3                     6 + 6 bits
55:48      integer delay D              8 bits unsigned
59:56      fractional delay F           4 bits unsigned
63:60      tile gain G                  4 bits unsigned
=========  ===========================  =====================================

4.2 Active and shadow registers
-------------------------------

Each tile holds an active state register, which the data path uses, and a
shadow register. Both are 0 after the tile's reset. The top loads either of
them from the SRAM through the tile's access port. On the apply cycle that
the top sends to every running tile, the tile copies shadow to active, so
every field changes on one edge. When a load into active completes on the
same edge as an apply, the loaded word wins. A load into shadow that completes
on the apply edge lands after it, so active takes the old shadow.

The effect of a switch on the beam follows from Section 3.2 sample by
sample: a register uses the field of the cycle named there. After a switch
from delay D0 to D1 on the edge that ends cycle a, S uses the new weights
from cycle a + 1 on, the read address uses D1 from cycle a + 1, the bypass
select follows two cycles later, and the FIR phase and the gain change at
their own stages in cycle a + 1. The beam therefore carries a transient of
up to max(D0, D1) samples plus the pipeline, in which samples weighted by the
old weights and read through the new delay can appear. The reference model
follows the same equations, so every transient sample is checked exactly.

4.3 Tile access port
--------------------

The top reaches a tile's SRAM and state registers through the access port.
The command fields are shared by all four tiles, and ``acc_sel`` selects
one or more of them. A command in cycle c is taken by the tile at the end of
cycle c. The operations are listed in the following table.

==========  ================  =====================================================================
``acc_op``  Operation         Effect
==========  ================  =====================================================================
0           read half         ``acc_rdata`` holds half ``acc_half`` of word ``acc_index`` in cycle
                              c + 4, and is 0 in every other cycle
1           write half        half ``acc_half`` of word ``acc_index`` takes ``acc_wdata`` in the
                              bytes that ``acc_wstrb`` selects, at the end of cycle c + 1
2           load active       active takes word ``acc_index`` at the end of cycle c + 3
3           load shadow       shadow takes word ``acc_index`` at the end of cycle c + 3
==========  ================  =====================================================================

Half 0 is bits 31:0 of the word and half 1 is bits 63:32. The SRAM's bit
mask selects the half on a write. The top issues at most one command in each
cycle and combines the four ``acc_rdata`` buses by OR, since only the tile
that was read drives a non-zero value. Commands take effect in the order
issued, so a read or load in the cycle after a write to the same word sees
the new word.

5 Cascade
=========

5.1 Capture and write
---------------------

The cascade interface carries the upstream chip's beam on ``clk_casc``, a
135 MHz clock of unknown phase, so it is written into the top's two-port
256x32 SRAM on that clock and read on ``clk_sample``. In cycle k of
``clk_casc`` the capture registers take ``casc_i``, ``casc_q``,
``casc_valid`` and ``casc_strobe``. In the next cycle port A writes the
captured sample at address wcnt[7:0], or 0 where ``casc_valid`` was low, and
wcnt, a 9-bit count, steps by one. A 256x2 flop array beside the SRAM takes,
at the same address and edge, the captured strobe and the lap bit wcnt[8].
Nothing is written while the cascade domain is in reset, and wcnt is then 0.

5.2 Count crossing and link-up
------------------------------

wcnt crosses to ``clk_sample`` in Gray code through a two-flop synchronizer on
the rising edge, and is then converted to binary and registered, giving the
rising-edge count ws. Its lowest bit wcnt[0] crosses alone through a second
two-flop synchronizer, clocked by an inverter on ``clk_sample``, so it is
taken half a period after the count, and is registered beside ws. The
falling-edge count wf is whichever of ws and ws + 1 has that parity. The
phase setting S, field ``CASC_PHASE.SAMPLER``, selects the count c that the
link uses: ws at S = 0 and wf at S = 1 (Section 5.5).

A step is a cycle in which the selected count is one more than its own value
in the cycle before. The link
is down after reset. It comes up after 256 successive steps, so that every
word within the largest alignment was written after the cascade clock
started, and no word or strobe from before a stop or a cascade reset is
read. At link-up the read count r, also 9 bits, is loaded at the end of the
cycle that sees the 256th step, so that from the next cycle on
r = c - (A - 3) - S, where A is the programmed alignment ``CASC_ALIGN``, held
between 3 and 251. r then steps by one in every cycle, so the latency stays
fixed while the link stays up. The distance c - r at link-up, A - 3 + S, is
reported in ``CASC_STATUS``. The lag at link-up follows from A and S alone,
and no measurement of the phase enters it.

5.3 Read, loss and realignment
------------------------------

In cycle j, port B reads address r[7:0], and the flop array is read at the
same address. The word reaches the read data register CR in cycle j + 2,
with its strobe and lap bits delayed to match. The word is stale when its lap
bit differs from r[8] of the cycle in which it was read. In cycle j + 3 the
cascade transit register CT holds the word if the link was up in cycle j,
is still up in cycle j + 2 with no loss condition in that cycle, and the word
is not stale, and 0 otherwise. The strobe register CS is formed in the same way
from the strobe bit, and is also set by a write of ``CTRL.STROBE`` (a local
strobe, for the first chip of a row): a write that takes effect in cycle R
sets CS in cycle R + 2.

The link is lost, and the cascade term is 0 from the next cycle on, when:

- a stale word is read, or
- the distance c - r differs by more than 1 from its value at link-up,
  which a stop of ``clk_casc`` for two or more cycles or a cascade reset
  causes.

Loss sets the sticky bit ``CASC_STATUS.LOST``. Alignment runs again when c
has again made 256 successive steps. The loss detector is
in the ``clk_sample`` domain and is not reset with the cascade domain. A stop
of ``clk_casc`` for exactly one cycle moves the distance by one, which the
detector allows so that a phase on the sampling edge raises no false loss,
and it shifts the cascade term by one sample until the next realignment.

5.4 Cascade latency
-------------------

A cascade sample at the port reaches the beam port after the cycles counted
in the following table, at the minimum alignment A = 3 and S = 0. Each step
of A adds one cycle. The requirement is at most 10.

================================================  ======
Stage                                             Cycles
================================================  ======
Capture register on ``clk_casc``                  1
Port A write                                      1
Lag from the write to the read of port B          3
Port B read data register CR                      1
Transit register CT along the north band          1
Sum with the tiles ZS                             1
Round, saturate, beam register                    1
Total                                             9
================================================  ======

The latency at each setting is given in the following table, for a
``clk_casc`` edge that lies φ after the ``clk_sample`` edge, both taken at
the synchronizers, and outside the guard band of the selected sampler
(Section 5.5). The period T is 7.407 ns.

=====  ===================  ==================  =========  ==========
S      Sampler              φ                   Lag, A=3   Latency
=====  ===================  ==================  =========  ==========
0      rising edge          1.0 to 6.407 ns     3          A + 6
1      falling edge         0 to 2.703 ns       3          A + 6
1      falling edge         4.703 to 7.407 ns   4          A + 7
=====  ===================  ==================  =========  ==========

The falling-edge sampler trails by one word more than the rising-edge
sampler, so its lag is never shorter. At S = 1 the latency counts one cycle
more for an edge in the second half of the period, but the delay from the
``clk_casc`` edge to the beam does not jump at the ``clk_sample`` edge: an
edge just before it and an edge just after it reach the beam on the same
``clk_sample`` edge. The largest latency at A = 3 is 10.

``beam_strobe`` carries CS through the same two registers as the cascade term,
so a strobe leaves on ``beam_strobe`` with its own sample, exactly one
cascade latency after it entered on ``casc_strobe``.

5.5 Phase setting
-----------------

The rising-edge sampler decides at φ = 0 and the falling-edge sampler at
φ = T/2. An edge near a sampler's decision point can be taken on either side
of it from one cycle to the next, and two link-ups on that sampler can then
choose lags one cycle apart. The guard band is 1.0 ns on each side of a
decision point, for the synchronizer's resolution window, the jitter of both
clocks and the drift of the two clock trees with temperature and supply. The
latency of Section 5.4 is stated outside the selected sampler's guard band.
Every phase lies at least T/4 (1.85 ns) from one of the two decision points,
so one setting is clear of its guard band at any phase.

S is calibrated once for each board (Covey-DBF Integration Notes, Section 5).
It lies in the ``clk_cfg`` register block, which only ``rst_n`` clears, so it
holds through link loss, ``CTRL.CASC_RESET`` and a reset of the cascade
domain. Its reset value is 0. A change moves the lag at the next link-up,
which software forces with ``CTRL.CASC_RESET``, while the loss check and
UNSAFE follow the newly selected count at once. The change itself neither
adds nor drops a step and sets no UNSAFE.

The link reports the following in ``CASC_STATUS``:

- PHASE, the measured phase, is wf - ws of the last cycle. It is 1 when the
  ``clk_casc`` edge lies in the first half of the ``clk_sample`` period and
  0 in the second, and it does not enter the link-up.
- UNSAFE is set when the selected count takes a step other than one in a
  cycle in which the other count steps by one, as it also does in the cycles
  before and after. This marks an edge that crosses the selected sampler's
  decision point, by jitter, metastability or drift, while it stays clear of
  the other one. A stop of ``clk_casc`` or a reset of the cascade domain
  upsets both counts within one cycle of each other and does not set it.
  UNSAFE is sticky and is cleared by a write of 1 or by ``rst_n``.

The two samplers resolve the phase to half a period only. An edge inside the
guard band that never crosses the decision point leaves no mark, so the
calibration covers the board's range of temperature and supply.

6 Tiles: stop, restart and commit
=================================

6.1 Tile states
---------------

Every tile is stopped after reset: its clock gate is closed and its reset is
asserted. A tile's term can enter the sum (term_t = 1) only once a commit
(Section 6.4) has been written since the top's reset, which ``TILE_STATUS``
bit 12 shows.

6.2 Stop
--------

Writing 0 to ``TILE_RUN[t]`` takes effect in the ``clk_sample`` cycle R of
Section 8.1, the first in which ``axi_bvalid`` is 1 for the write. term_t is 0 from cycle R + 1 on,
so the beam leaves the tile out from cycle R + 7. The tile's clock gate closes
once no access or state load to the tile is in flight, and the tile's reset is
then asserted while its clock is stopped. A stopped tile's outputs go to 0
when its reset is asserted and then hold still.
An access to the tile accepted after cycle R completes with SLVERR.

6.3 Restart
-----------

Writing 1 to ``TILE_RUN[t]`` of a stopped tile starts a restart in cycle R.
The steps are listed in the following table. The tile's term returns at a
fixed cycle, whatever its programmed delay, because the refill covers the
largest delay of 255 samples and the tile pipeline, so no word written before
the stop reaches the beam.

==========================================================  ==================
Step                                                        Cycle
==========================================================  ==================
Clock gate opens, reset still asserted                      R + 1
Reset released through the tile's synchronizer              R + 2 to R + 4
Load active from the running tiles' state                   command in R + 5
Load shadow from the next state                             command in R + 6
Refill                                                      to R + 294
term_t is 1                                                 from R + 295
First beam sample with the tile's term                      R + 301
==========================================================  ==================

restart_cycles is the cycle of the first beam sample with the tile's term
less R, 301 against the requirement of 320.

A restarting tile ends with the active and shadow states of the running
tiles, whatever table or ``SEQ_LEN`` write lands around its loads. The top
keeps the index of the state that the running tiles' active registers hold,
which an apply takes from the index in their shadows and a commit from
``SEQ_TABLE[SEQ_POS]``, and the active load uses that index. Only when no
tile holds a state (every tile stopped, or right after a commit) does the
active load read ``SEQ_TABLE[SEQ_POS]`` itself, with ``SEQ_POS`` as stepped
when its command is issued in an apply cycle. Every load shadow, whichever
tile it serves, goes to every tile whose clock runs and whose reset is
released, so the shadows of the restarting and the running tiles hold the
same state once the tile's own load shadow has completed. Where an apply
lands from cycle R + 4 to R + 9, between the grant of the active load and
the completion of the shadow load, the tile repeats both loads after it by
the same rules. Every repeat completes by cycle R + 25. The oldest word that
the beam can use once term_t is 1 is S of cycle R + 29 (at N = 6 taps and
D = 255), which used the weights of cycle R + 26, so the term time does not
move.

6.4 Commit
----------

A write of 1 to ``CTRL.COMMIT`` in cycle C runs, in every running tile, the
load and refill steps of Section 6.3 without the clock and reset steps: term
is 0 from cycle C + 1, the loads are issued in C + 5 and C + 6, and term is 1
from C + 295. The committed tiles' active load reads ``SEQ_TABLE[SEQ_POS]``,
since no tile holds a state after a commit. A tile whose restart has
released its reset is included, and
its load and refill then start again from C. A tile whose restart has not yet
released its reset is left out, and its term returns at its own R + 295,
which can come before C + 295. A commit with no running tile sets
``TILE_STATUS`` bit 12 from cycle C + 1 and does nothing else, and a tile
restarted later joins the sum at its R + 295. Software writes the beam
states of a running tile and then commits, so a tile never adds states loaded
from an uninitialized SRAM. A commit is also the way to take a new table or a
rewritten current state into use at once.

6.5 Tile reset
--------------

A write of 1 to ``TILE_RESET[t]`` while ``TILE_RUN[t]`` is 1 is carried out as
a stop followed by a restart: term_t is 0 from cycle R + 1, the tile's clock
stops once no access or load is in flight, its reset is asserted, and a
restart starts 4 cycles after the request when nothing was in flight. The
restart then follows Section 6.3 with that cycle as its R. A tile reset of a
stopped tile has no effect.

6.6 Accesses
------------

An AXI access to a tile's window completes with SLVERR when the tile is
stopped, has a stop, reset or restart in progress before its loads have
completed, or is named by a stop request written before the access was
accepted. Otherwise it completes with OKAY. An access that follows a reset
request therefore completes with SLVERR until the tile's loads have completed,
and with OKAY from then on. A restarting tile that is taken into a commit
before its restart's loads have completed answers SLVERR until the commit's
loads have completed, and a commit changes no other verdict. The tile's state
is judged in the ``clk_sample`` cycle in which the request reaches the access
port, which starts one ``clk_cfg`` cycle after the access's handshake.

7 State switch and sequencer
============================

7.1 Switch
----------

A strobe is a cycle s in which CS is 1. If no switch is pending, the switch
becomes pending and the apply pulse is sent to every running tile in cycle
a = s + 2 + ``SWITCH_DELAY``, with ``SWITCH_DELAY`` as it is in cycle s, so
a later write does not move a pending switch. Since ``beam_strobe`` is 1 in
cycle s + 2, a = b + ``SWITCH_DELAY``, where b is the cycle of
``beam_strobe``. The top
drives the tiles' ``apply`` input in cycle a - 1, and each tile registers it,
so the wire down the spine ends on a register. A
strobe that meets a pending switch is ignored and sets the sticky bit
``SEQ_STATUS.OVERRUN``. Strobes are at least 512 samples apart, more than the
largest switch delay of 255 plus the largest transient, so one counter holds
the pending switch and transients never overlap.

``SWITCH_DELAY`` compensates the chip's position in the row, after the
timing-coherence scheme of "Improved image quality with new ultrasound
imaging techniques", Section 2.2: every chip delays the strobe so that all
chips of a row switch on the same sample.

7.2 Sequencer
-------------

The sequencer steps through ``SEQ_TABLE[0]`` to ``SEQ_TABLE[SEQ_LEN - 1]``.
On the edge that ends the apply cycle a, ``SEQ_POS`` steps to
(``SEQ_POS`` + 1) mod ``SEQ_LEN``, with ``SEQ_LEN`` as it was in cycle
a - 1. A write to ``SEQ_LEN`` that takes effect in cycle a itself is used from
cycle a + 1, by the reload that it requests. In cycle a + 1 it issues a load
shadow of state ``SEQ_TABLE[(SEQ_POS + 1) mod SEQ_LEN]`` to every running
tile, so that every running tile holds the next state in its shadow before
the next strobe. ``SEQ_POS`` can exceed ``SEQ_LEN`` - 1 after a ``SEQ_LEN``
write, and both positions are then taken modulo the new length.

The shadows are loaded again, with the same rule, when the next state can
have changed after its prefetch:

- an AXI write to the state that the shadow holds, in any tile, once the
  write has completed;
- a write to ``SEQ_LEN`` or to the table entry of the next position.

Every load shadow goes to every tile whose clock runs and whose reset is
released (Section 6.3). A write to the current state or its table entry
takes effect at the next commit. The reload lands by the end of the tenth
cycle after the write completes, behind any restart and commit loads, so a
write that completes in cycle a - 11 or earlier is used by the apply in
cycle a, and a later one can be too late for it.

7.3 Order on the access port
----------------------------

Commands on the access port are served in this order of priority: restart
and commit loads, then sequencer prefetches and reloads, then AXI accesses.
An AXI access waits while a higher command is issued and is never lost. A
beam-state access and a prefetch therefore never meet in the SRAM in one
cycle. Where an AXI write and a prefetch of the same state are in flight, the
prefetch reads the SRAM first and then the write's reload rule of Section 7.2
loads the new word.

8 Clocks
========

8.1 Clock sources
-----------------

The clocks are listed in the following table.

================  ==========  =============================================================
Clock             Period      Source
================  ==========  =============================================================
``clk_sample``    7.407 ns    port on the east edge, after the test multiplexer
``clk_tile0..3``  7.407 ns    gated branches of ``clk_sample`` (``sg13g2_slgcp_1``)
``clk_cfg``       14.814 ns   divide-by-two of ``clk_sample``, on a gate after the register
``clk_cfg_out``   14.814 ns   forwarded copy of ``clk_cfg`` at the output port
``clk_casc``      7.407 ns    port on the west edge, asynchronous to ``clk_sample``
``clk_beam``      7.407 ns    forwarded copy of ``clk_sample`` at the output port
``clk_scan``      40 ns       port on the south-east corner
================  ==========  =============================================================

``clk_sample`` passes a test multiplexer that selects ``clk_scan`` when
``scan_mode`` is high, and becomes the root. The four tile clock gates sit
beside the root, with their test enable driven by ``scan_mode`` so that they
are forced on in test mode. The divider register sits at the root, and its
clock passes a gate and then its own test multiplexer. ``clk_casc`` passes
its own test multiplexer and clocks a small tree at the west end of the north
band. Beside it, an inverter on ``clk_sample`` clocks the two flops of the
falling-edge sampler of the cascade count (Section 5.2). The inverter is an
exclusive-OR with ``scan_mode`` followed by a strong inverter, so in test mode
it passes the clock uninverted and the sampler shifts on the rising edge with
its scan chain. The sampler's reset comes from a register beside it that
``rst_n_sample`` releases, one ``clk_sample`` cycle after ``rst_n_sample``
itself, so that the half-period path from a rising edge to the sampler's
reset pins is a short one; in test mode the reset passes from ``rst_n`` as
it does for every synchronizer.
``clk_beam`` is taken from the clock tree of the beam registers: from the
earliest of their leaves that has room for its port buffer under the fanout
limit of eight, or, where no leaf has room, from the net one clock stage
above the earliest leaf. Where the buffer hangs one stage up, no beam
register is clocked before ``clk_beam``, and that stage counts against the
beam outputs' setup budget; where it hangs on a leaf that is not the
earliest, the registers of earlier leaves are clocked before ``clk_beam``
by the difference, which counts against their hold budget.

The ``clk_cfg`` domain is synchronous to ``clk_sample``: every ``clk_cfg``
rising edge is a ``clk_sample`` rising edge, and the ``clk_sample`` logic
knows the phase from a phase register that toggles with the divider from the
same reset. The phase register is clocked on the balanced tree with the
registers that read it, and the divider drives the ``clk_cfg`` clock alone. A register written over AXI
changes on the ``clk_cfg`` edge at which ``axi_bvalid`` rises for that write,
one ``clk_cfg`` cycle after the write's handshake. The write takes effect in
the ``clk_sample`` cycle R that starts on that edge, which is the first
``clk_sample`` cycle in which ``axi_bvalid`` is 1.

8.2 Clock budgets
-----------------

Skew across ``clk_sample`` and all tile branches, SRAM clock pins included,
must stay within 0.6 ns, and insertion from the ``clk_sample`` pin to any
register within 4.6 ns. SRAM read data arrives 5.3 ns after the clock at the
slow corner, so it is registered with no logic in between, which leaves about
1.4 ns of the 7.407 ns period less the 0.22 ns setup uncertainty and the
flop's setup time.

9 Resets
========

9.1 Domains
-----------

``rst_n`` is asserted asynchronously and released synchronously in each
domain by its own synchronizer, as listed in the following table. In
``scan_mode`` every domain's reset comes straight from ``rst_n``, past the
synchronizers and the control bits, so that shifting never clears a domain.
The tester then drives ``rst_n`` in step with ``clk_scan`` (Interface,
Section 5), so it is timed in shift mode as an input of the test port, with
recovery and removal checked at every register. In functional mode it keeps
the bound of one sample period to its synchronizers.

========================  =====================  ===============================================
Domain                    Clock                  Reset alone does
========================  =====================  ===============================================
Top ``clk_sample`` logic  root clock             clears the sum pipeline, sequencer, access
                                                 engine and tile controllers; every tile stops
``clk_cfg`` logic         ``clk_cfg``            clears the AXI slave and every register; the
                                                 AXI ports accept nothing until release
Cascade                   ``clk_casc`` root      clears capture, wcnt and the flop array; the
                                                 link is lost and realigns (Section 5.3)
Tile t                    ``clk_tile<t>``        clears the tile's pipeline and state registers
========================  =====================  ===============================================

A tile's synchronizer lies at the top on that tile's gated branch, and its
output reaches every tile register in one cycle. The cascade domain also has a
software reset, ``CTRL.CASC_RESET``, which holds its synchronizer in reset for
two ``clk_cfg`` cycles. Neither reset of the cascade domain clears the phase
setting or the sticky bits of ``CASC_STATUS``. The tile software reset is carried out as in Section
6.5.

9.2 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 while the
``clk_cfg`` domain is in reset, no cascade word is written while the cascade
domain is in reset, and a tile in reset ignores its elements.

10 Size
=======

Each tile was planned at about 17,000 cells and the top at about 12,000.
``FIR_TAPS`` was chosen from the cell counts in the following table. The
first column comes from one plain Yosys script (``synth -flatten``, ``abc``
with a 7.407 ns target, slow-corner library) run for each tap count, and the
second from the project's flow synthesis (``ABC_AREA = 1``), counting the
standard cells less buffers. The flow was run at 4
taps only, and its other counts are scaled from the first column by the
ratio at 4 taps (1.121), so they are estimates.

=====  ==================  ==============================
Taps   Plain Yosys cells   Flow synthesis cells
=====  ==================  ==============================
3      13,449              about 15,080 (scaled)
4      15,358              17,221 (run)
5      16,417              about 18,410 (scaled)
6      16,530              about 18,530 (scaled)
=====  ==================  ==============================

At 4 taps the flow's count lies 221 cells from 17,000, nearer than any other
tap count, so ``FIR_TAPS`` is 4. The flow's tile netlist holds 18,074 cells
in all: the two SRAMs, 851 buffers and 17,221 other cells. The top's first
flow synthesis holds 16,036 cells, the cascade SRAM and the four tiles
included as single cells.
