=========================
Covey-DBF Design Review
=========================

1 Review
========

The plan was reviewed before any design work, against the requirements alone.
The reviewers worked concrete cases through it and recomputed its budgets, and
each fault that they could show is listed below with its failing case (R1 to
R11). A second review raised five more cases against the cascade link and the
handling of beam states and tile resets (C1 to C5). The routed design and
its constraints were then read against the requirements (L1 to L8), and the
runs that followed added L9 to L21. No
requirement was eased.

A case is rated high when it puts wrong samples into the beam with no flag or
stops the block, and medium when it breaks a budget or a margin, or needs a
narrow condition to appear. Sections cited are those of the Covey-DBF Receive
Beamformer Specification unless another document is named.

The "Covered by" column names what checks each fix as it stands today: a run
of the testbench ``tb/covey_dbf_tb.sv`` (``+test=NAME``), a project script or
a flow run. The testbench's runs passed under ``signoff run
signoff/covey_dbf.toml --only bench,mutants,coverage`` at the commit that
each row's result names.
Flow runs are cited by the numbers of their records in ``runs/``. The testbench
simulates the RTL without delays, so it resolves a ``clk_casc`` edge near a
``clk_sample`` edge the same way every time and never shows a synchronizer
going metastable. Where a run adds jitter, the ``clk_casc`` edge falls on
either side of the sampling edge from one cycle to the next.

2 Plan review
=============

The findings of the plan review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 24 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The strobe's address reached the ``clk_sample`` side three to four
       cycles after it was written, later than the two-cycle lag of its data.
       The read pointer had already passed it, so the switch came 256 samples
       late in this chip and every chip after it. At a large alignment a
       second strobe overwrote the single address register.
     - high
     - Each word's strobe is written beside it in a 256x2 flop array and read
       with it (Section 5.1), so it leaves on ``beam_strobe`` with its own
       sample (Section 5.4). Strobes are at least 512 samples apart
       (Section 7.1).
     - +test=cascade checks ``beam_strobe`` against the model in every
       cycle, with two strobes at A = 3, one at A = 251 and one after most
       re-links of its phase sweep. +test=switch sends its strobes through
       the cascade 512 cycles apart.
     - passed, testbench at 1ea434f
   * - R2
     - After ``clk_casc`` stopped, the next word read still held the sample of
       one lap earlier and was added before a detector of clock toggles could
       act. A faster detector raised false losses when the two clock edges
       were close.
     - high
     - Each word carries its lap bit. A stale word is added as 0 and the link
       is lost from it, and the detector is not reset with the cascade domain
       (Sections 5.1 and 5.3).
     - +test=cascade stops ``clk_casc`` for 12 cycles at 38 successive write
       offsets, the first sixteen around the lap boundary, and checks the
       beam and ``CASC_STATUS`` after each stop, with the cascade term
       expected from every link-up. +test=resets reads LOST set after a
       cascade reset. Two runs of 2,000 cycles on the falling-edge sampler
       put the ``clk_casc`` edge 0.1 ns and 7.3 ns after the sampling edge,
       with the beam exact and LOST read back as 0. A zero-delay simulation
       cannot show metastability, so these check the logic at that phase
       only.
     - passed, testbench at 9a69bd2
   * - R3
     - The read pointer was copied from the synchronized write pointer, so
       the lag was two or three cycles depending on the clock phase, which
       moves by about 1.2 ns between corners. Alignments of 252 to 255 read
       words that were being overwritten.
     - medium
     - The read count is set once at link-up from the synchronized count and
       the alignment, then steps freely, so the latency holds while the link
       is up. The alignment is held to 3 to 251 and the latency is 9 cycles
       at A = 3 (Sections 5.2 and 5.4). The phase dependence near the sampling
       edge is settled by the phase setting of case C3.
     - +test=cascade re-links at every phase from 0.2 to 7.2 ns in 0.2 ns
       steps at A = 3, and at 3.1 ns with A = 100 and 251. At each phase it
       takes the setting whose decision point lies farther from the edge,
       and both settings where both are clear of their guard bands. The
       latency must be exactly that of Section 5.4, the ``CASC_STATUS``
       distance must read A - 3 + S, and PHASE the half of the period that
       holds the edge. +test=axi and +test=cascade write 255 to
       ``CASC_ALIGN`` and read back 251.
     - passed, testbench at 9a69bd2
   * - R4
     - A tile restarted at delay 10 rejoined after about 32 cycles, and a
       switch to delay 255 then read words written before the stop. A tile
       restarted after a prefetch applied its cleared shadow at the next
       switch.
     - high
     - The term returns at a fixed cycle after a refill for delay 255, and
       the restart loads the running tiles' state into active and the next
       into shadow, repeating both when an apply lands during them; every
       load shadow goes to every tile out of reset, so a table write around
       the apply reaches all tiles alike. The restart takes 301 cycles
       against 320 (Section 6.3).
     - +test=restart stops and restarts every tile between a prefetch and
       its apply, with applies landing in R + 6 to R + 9, and tile 3
       rejoining five cycles before an apply that switches it from D = 0 to
       255. The bench reports 301 restart cycles. The seeded runs
       ``+test=stops`` (seeds 1 to 3) stop and restart every tile and
       ``clk_casc`` at drawn points while the rest run, compared bit-exact
       every cycle (``doc/restart_results.rst``). +test=resets restarts tile
       1 with an apply at R + 11 and R + 9 after a ``TILE_RESET`` and at
       R + 9 after a ``TILE_RUN`` write, each with a write to the next table
       entry 3 cycles before or 1 cycle after the apply.
     - passed, testbench at 60f4895 (the three restarts next to a table
       write fail on the RTL of e4a9b55); ``+test=stops`` passes at seeds 1 to 3,
       largest restart 305 cycles from a ``TILE_RESET`` request against 320
       (run 054's logs at 5af7e10; the gate-level repeat passes on the
       synthesized and final netlists); in run 054 the bench, with these runs, passes
       in both whole runs and their release runs
   * - R5
     - The ``clk_cfg`` divider register sat on a scan chain, so in shift mode
       ``clk_cfg`` followed the scan data. Reset synchronizer stages on the
       chains cleared whole domains while shifting.
     - high
     - ``clk_cfg`` has its own test multiplexer after the divider
       (Section 8.1). In ``scan_mode`` every domain's reset comes straight
       from ``rst_n`` (Section 9.1).
     - Scan flush (``scripts/scan_flush.sh``) of 0011 through all seven
       chains of the stitched netlists, and shift-mode flat timing
       (``scripts/flat_timing.sh``) with ``clk_scan`` at 40 ns. The
       testbench has no scan run.
     - flush passed on the placed netlists of run 015 and on the routed
       netlists of run 032 (all seven chains, 1,280 flops on each tile
       chain). Shift-mode flat timing of the first routed top (run 032) failed:
       hold -1.37 ns between the trees and setup -1.69 ns on the ``rst_n``
       bound, both from before the shift-mode repair that the flow now
       runs
   * - R6
     - A state read accepted on the same ``clk_cfg`` edge as the tile's stop
       bit reached the SRAM after the clock gate had closed, so
       ``axi_rvalid`` never rose.
     - medium
     - The gate closes only once no access or state load to the tile is in
       flight, and later accesses complete with SLVERR (Sections 6.2 and 6.6,
       and the interface, Section 4).
     - +test=axi writes the stop and the reset of tile 2 at -4 to +4
       ``clk_cfg`` cycles from a read and from a write to that tile, each
       case just after a local strobe so that its prefetch falls near the
       access. +test=resets reads every tile in the last refused and the
       first served cycle after its reset.
     - passed, testbench at 1ea434f
   * - R7
     - A switch from delay 0 to 200 changed the weights, read address, FIR
       phase and gain on one edge, and the beam mixed the two states for up
       to 259 samples in a way that nothing defined.
     - medium
     - The transient is defined sample by sample and the model follows it
       (Section 4.2). Strobes are at least 512 samples apart, so transients
       never overlap (Section 7.1).
     - +test=switch alternates delays 0 and 255 both ways with strobes 512
       cycles apart and ``SWITCH_DELAY`` = 255. +test=delays steps through
       delays 0, 1, 254, 255, 0, 255 and back to 0 with full-scale
       elements.
     - passed, testbench at 1ea434f
   * - R8
     - The tile abstracts block every layer over the tiles, and an 80 um
       spine had fewer usable vertical tracks than north-south top nets.
     - medium
     - The spine is 110.4 um wide from a count of nets and tracks per layer,
       with one shared access bus and one combined return (Section 4.3). The
       final sum sits at the north-east end of the band, so the cascade does
       not use the spine (Covey-DBF Floorplan, Clocks and Power, Section 4).
     - top global route with the tile abstracts and a 110.4 um spine
     - passed, no overflow in runs 006 (placed top), 030 and 033 (kept
       hand-built tree, ``scripts/check_grt.sh``)
   * - R9
     - ``clk_beam`` was forwarded from the root. With insertion above about
       3.8 ns the beam data left up to 3 ns after their clock and failed the
       3.3 ns output budget.
     - medium
     - ``clk_beam`` is taken from a leaf balanced with the beam registers
       (Section 8.1).
     - flat timing (``scripts/flat_timing.sh``) of the ``beam_*`` outputs
       against ``clk_beam`` at the slow and fast corners
     - passed on the first routed top (run 032): setup +3.26 ns and hold
       +0.23 ns at the slow corner, +3.63 ns and +0.04 ns at the fast one
   * - R10
     - An SRAM clock tapped 0.7 ns early broke the 0.6 ns skew limit, and data
       from a nearby register still missed the SRAM's 1.05 ns input hold at
       the slow corner.
     - medium
     - SRAMs are clocked with their registers, the skew counts SRAM clock
       pins, and delay cells close input hold. Read data is registered with
       no logic in between (Section 8.2).
     - flat timing (``scripts/flat_timing.sh``) at both corners: skew and
       insertion with the 13 SRAM clock pins of the sample tree counted, and
       SRAM input hold
     - SRAM input hold passed on the first routed top (run 032): +0.145 ns
       slow, +0.040 ns fast. Skew failed there at 3.08 ns, from the
       ``clk_cfg`` divider and the tile reset synchronizers at the root
       (Covey-DBF Floorplan, Clocks and Power, Section 7.2).
   * - R11
     - The tile clock and reset pins were on the west edge while their
       drivers sat in the spine, so each branch crossed 1,560 um of blocked
       tile with about 1 ns of slew.
     - medium
     - ``clk_tile`` and ``rst_n`` are on the east edge at the same offset on
       every tile (the interface, Section 2).
     - floorplan check (``scripts/check_floorplan.py``) of the tile pin
       sides in CI and of the tile stack at the top, and the skew and
       insertion of flat timing
     - pin sides passed (CI, run 015, and the routed tile's abstract with
       ``scripts/check_abstract.py``). Insertion 3.37 ns at the slow corner
       passed and skew 3.08 ns failed on the first routed top (run 032).

3 Second review
===============

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 24 14

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - ``clk_casc`` stopped for 20 cycles at a lag of 100. Every word read
       afterwards still carried the lap bit that the read side expected, so
       the link stayed up with the cascade term 20 samples early.
     - high
     - The distance c - r is checked in every cycle, and the link is lost
       when it moves by more than 1 from its value at link-up (Section 5.3).
       A stop of exactly one cycle still shifts the cascade term by one
       sample until the next realignment, which Section 5.3 states as a
       limitation.
     - +test=cascade stops ``clk_casc`` for 20 cycles at A = 100 and reads
       LOST set 8 cycles after the restart. One missing ``clk_casc`` edge
       at A = 3 and A = 100 leaves the link up with LOST clear, and the
       beam is checked exactly through the one-sample slip of the term.
     - passed, testbench at 1ea434f
   * - C2
     - After a long stop of ``clk_casc`` the link came up after 16 steps while
       words and a strobe written before the stop still lay within the
       alignment, so they were replayed into the beam.
     - high
     - Link-up needs 256 successive steps, so every word within the largest
       alignment was written after the clock restarted (Section 5.2).
     - +test=cascade and +test=resets expect no cascade term until 262
       cycles after each restart or cascade reset, to within 20 cycles, at
       A = 3, 100 and 251. A strobe lies in the buffer when the clock stops
       at A = 100 and A = 251, and ``SEQ_STATUS``, ``SEQ_POS`` and
       ``beam_strobe`` show that it never switches the chip.
     - passed, testbench at 1ea434f
   * - C3
     - Any measurement of the clock phase has a decision point. With jitter
       at that point, two link-ups can choose lags one cycle apart, so the
       cascade latency and the strobe differ by one sample between them.
     - medium
     - The lag is set by a programmed phase setting, ``CASC_PHASE``, that
       selects one of two samplers of the write count half a period apart,
       with a fixed compensation for each, so no measurement decides it.
       The setting is calibrated once for each board and survives link loss
       and ``CTRL.CASC_RESET``. The measured phase is reported, and the
       sticky bit UNSAFE marks an edge that crosses the selected sampler's
       decision point (Sections 5.2, 5.4 and 5.5; Covey-DBF Integration
       Notes, Section 5).
     - +test=phase puts the ``clk_casc`` edge on each decision point in turn
       with random jitter of up to 75 ps on every edge. The sampler on its
       own decision point never links and sets UNSAFE. The other sampler
       re-links 32 times at the rising-edge decision point and 8 times at
       the falling-edge one, alternating ``CTRL.CASC_RESET`` and stops of
       ``clk_casc``, and twice more at A = 251. Every link-up must give the
       latency of Section 5.4, the marker's strobe on its own sample, the
       distance A - 3 + S and UNSAFE clear, and ``CASC_PHASE`` must read
       back unchanged. The phase sweep of +test=cascade (case R3) checks
       both settings without jitter.
     - passed, testbench at 9a69bd2
   * - C4
     - A beam-state write after the prefetch, or a change of the table,
       did not reach the shadow, so the next switch applied the old state. At
       start-up the tiles applied shadow contents loaded from an SRAM that had
       never been written.
     - high
     - The shadow is reloaded when its state or the next table entry changes
       (Section 7.2). ``CTRL.COMMIT`` reloads every running tile, and the
       tiles stay out of the sum until the first commit (Sections 6.4 and
       6.1).
     - +test=prefetch rewrites the next state after its prefetch, the next
       table entry and ``SEQ_LEN``, reads a window with a prefetch in
       flight, and runs 400 cycles with the tiles running before the first
       commit. A rewritten current state waits for a commit. It also writes
       ``SEQ_LEN`` 3 to 2 and 3 to 4 in the cycle before an apply and 4 to
       2 in the apply cycle, and checks ``SEQ_POS`` and the beam of the
       dwell after the next switch.
     - passed, testbench at 60f4895 (the three ``SEQ_LEN`` cases fail on the
       RTL of e4a9b55)
   * - C5
     - A ``TILE_RESET`` write to a running tile cleared its pipeline while its
       term was still in the sum, and the tile then ran with cleared state
       registers.
     - high
     - A tile reset is carried out as a stop followed by a restart
       (Section 6.5).
     - +test=resets resets every running tile twice in traffic, and
       +test=axi resets tile 2 with an access in flight.
     - passed, testbench at 1ea434f

4 Implementation review
=======================

The routed design of runs 031 and 033 and its constraints were read against
the requirements, and the findings are given in the following table. Each
was checked by a run or a report before it was fixed, and the table notes
where a finding was found to be different from what the reading first
suggested.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 24 14

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - ``rst_n`` carried the one-period bound and no removal check in both
       modes, so in shift mode it was held to the functional crossing bound
       through the scan bypass (-0.389 ns into tile 1 in run 033), and the
       paths that the tester drives had no removal check.
     - medium
     - In shift mode ``rst_n`` is an input of the test port, timed with the
       shift budget against ``clk_scan`` with recovery and removal checked.
       The tester drives it in step with ``clk_scan`` (interface, Section 5).
       Func mode keeps the bound to the synchronizers.
     - sign-off slack items recovery/shift and removal/shift; flat timing
       ``rst_n`` checks in ``doc/timing_checks.rst``
     - fixed: runs 054 and 055 meet recovery and removal in func and shift
       (run 055: flat ``rst_n`` removal in shift mode +0.781 ns slow and
       +0.234 ns fast). Run 054 meets recovery and removal in func and shift at every
       corner, in sign-off's whole runs of both levels and in flat timing
       (``doc/timing_checks.rst``): flat ``rst_n`` removal in shift mode
       +0.739 ns (slow) and +0.243 ns (fast) over 7,106 endpoints, func
       recovery +0.712 ns (slow); sign-off's func recovery into the
       falling-edge cascade synchronizer +1.541 ns (slow). Run 040: shift part met, sign-off's recovery and removal in shift mode pass at every corner, and flat timing reads ``rst_n`` removal +0.271 ns (shift, fast) over 7,104 endpoints; func recovery stays open at -0.455 ns into the falling-edge cascade synchronizer (sign-off) and -0.494 ns flat
   * - L2
     - The flat skew figure (4.16 ns) came from the ``clk_cfg`` divider's own
       clock pin, which sits at the root on purpose. Without it, the spread
       was still 2.47 ns, from the cascade SRAM's read clock (1.99 ns) to the
       tile reset synchronizers (4.46 ns), both found by the new measure.
     - medium
     - Flat timing finds clock-generating registers from the netlist, leaves
       them out of the skew group and reports their arrival beside it, and
       times every data path from the divider's output. Falling-edge sinks
       are shown apart. The cascade SRAM's read clock moved onto the register
       tree, and the synchronizer clock chains were shortened (L4).
     - ``make check-flat``; the bad-input case of ``tests/test_checks.sh``
     - fixed in run 055 (commit c022b1d: ``clk_cfg`` trunk 4 to 7 stages,
       tile reset synchronizer chains 13 to 17, tiles 1 and 2 one trunk
       stage more): 0.543 ns (slow) and 0.345 ns (fast), ``make check-flat``
       passes, and so does sign-off's whole run of that top (run record
       055). Run 058: 0.525 ns. Run 059 (views over the input slew, which
       moved the top's placement): 0.672 ns, missed, from tile 2's reset
       synchronizers (2.681 ns) and the ``clk_cfg`` registers (2.727 ns)
       to the top's ``clk_sample`` registers (3.353 ns); commit cad1278
       gives ``clk_cfg`` an eighth stage and tile 2's synchronizer chain one
       more: 0.508 ns (slow) and 0.303 ns (fast) in run 060 (release 1.2).
       Run 054: 1.048 ns (slow), from ``u_reset.u_sync_tile2.stage1``
       (2.296 ns) to ``u_control.g_tile[1].u_tile_ctrl.settle[0]``
       (3.343 ns), and 0.569 ns (fast); insertion 3.343 ns; the divider at
       0.291 ns, left out; its data paths meet setup (+5.630 ns) and hold
       (+0.635 ns) flat at the slow corner. By group (run record 054,
       Section 3): tile reset synchronizers in the root cluster 2.296 to
       2.427 ns, ``clk_cfg`` registers 2.452 to 2.613 ns, tiles 2.715 to
       3.087 ns, the top's ``clk_sample`` registers 2.949 to 3.344 ns, so
       closing it was a rebalancing of the top's trunks. The measure fails
       on its bad input. Earlier: 1.019 ns (slow) and 0.538 ns (fast) in run 050, from a reset synchronizer's second stage (2.195 ns) to the cascade SRAM's clock pin (3.214 ns, L19) (run 048: 1.043 and 0.520 ns; run 040: 1.114 and 0.613 ns; run 033: 2.47 ns). With the RTL of commit d6ae4a7 the divider drives ``clk_cfg`` alone, and its data paths meet setup (+3.511 ns) and hold (+0.603 ns) flat at the slow corner in run 048 (run 040: -0.827 ns). Open again in run 062 (commit 9492c88, the top RTL of 60f4895): 0.774 ns (slow), from tile 1's reset synchronizer at 2.699 ns to a ``clk_sample`` control register at 3.473 ns, behind a top tree whose upper levels lay in the east channel far from their clusters. Fixed again in run 063 (commits ace87fc and b6af0e7: a cluster diameter of 100 um for the top's tree, one more stage on tile 1's synchronizer chain): 0.576 ns (slow) and 0.349 ns (fast), 0.024 ns of margin (run record 063)
   * - L3
     - The tile's views were timed on the flow's own extraction, without the
       derates and with a strong driver on every input, so hierarchical
       timing passed the reset into tile 1 while flat timing missed it by
       0.90 ns.
     - high
     - The views are timed on sign-off's extraction of the tile, carry the
       1.05 and 0.95 derates folded into each setup and hold constraint, and
       limit the slew at each input to the 0.8 ns at which they are timed.
       On run 033's top, the reset into tile 0 then read -0.034 ns
       hierarchically against -0.074 ns flat.
     - flat against hierarchical timing at the tile pins
     - fixed in run 060 (below); views rebuilt (run 034); ``make check-boundary`` compares every
       tile pin; its development run (run 033's top, run 037's tile) differs
       by up to 0.36 ns at the element inputs and 0.26 ns at the access
       inputs. Run 041 traced the element inputs to the single 0.8 ns input
       transition at which the scalar views are written (flat timing
       delivers 0.02 to 0.12 ns there): written at the delivered slews, the
       difference fell to 0.06 ns. Access inputs (up to 0.22 ns), ``scan_in``
       in func mode (1.8 ns) and the outputs (0.07 to 0.10 ns) remain; the
       flow's views are unchanged. Run 050: up to 0.445 ns (shift hold, slow,
       element inputs), 1,329 pin differences above 0.05 ns. Run 053 found
       a second cause: flat timing and the boundary comparison read the
       standard cells' Liberty from the kit's ``libs.ref`` (revision 0.1.4,
       with pin capacitance ranges), while the flow and sign-off read the
       platform's copy (0.1.3). Read again on run 052's sign-off data with
       the platform's, flat func setup went from -0.423 to -0.151 ns
       (sign-off's own figure), shift hold and ``rst_n`` removal from
       -0.055 to +0.023 ns (slow) and from -0.101 to -0.049 ns (fast), and
       the boundary comparison from 0.474 ns on 1,250 pins to 0.455 ns on
       1,176 (element inputs in shift hold remain). Run 054 (platform's
       Liberty): up to 0.455 ns (shift hold, slow, element inputs), 1,161
       pin differences above 0.05 ns; run 055: 0.463 ns, 1,251 (run 056
       the same). A third change (commits 75ccd8a and 758a3b0, run 058)
       times the views' hold at a 0.01 ns input slew, below the fastest
       edge that run 055's top gives at a tile pin (0.016 ns), and their
       setup at 0.8 ns as before: a scalar constraint timed at the largest
       slew reads hold too well, since a slower edge reaches the registers
       later. Written so (at 0.02 ns) on run 055's data, the comparison
       fell to 0.269 ns on 505 pins and the element inputs agree in func
       mode to 0.016 ns (scratch run, run record 057). Two causes remain,
       read in scratch path reports of both forms: setup at ``rst_n`` and
       ``scan_in`` in func mode, which the views read up to 0.27 ns worse
       since they time it at 0.8 ns where the top delivers 0.39 ns at most
       (pessimistic); and hold at the element inputs, ``scan_in`` and
       ``rst_n`` in shift mode, read up to 0.165 ns better, because the
       ``clk_scan`` port budgets count from the mean clock arrival at the
       registers, which sign-off takes over the top's registers in the
       hierarchical form (``u_casc.cascade_term[22]``, 3.612 ns, slow) and
       over the tiles' registers as well in the flat form
       (``u_tile3/u_fir.filtered_q[21]``, 3.464 ns): a difference of the
       port budgets' reference, not of the views. Run 058 (the full build with
       those views): up to 0.255 ns (func setup, slow, ``scan_in``,
       pessimistic), 474 pin differences above 0.05 ns. Fixed at the
       causes (commits 1a0568b and cad1278): each view is written at five
       input slews (0.01 to 0.8 ns) and joined into tables over the
       constrained pin's slew (``flow/scripts/view_tables.py``,
       ``tests/test_view_tables.sh``); the views are timed with the slew
       that the top delivers at the tile's clock pin (0.14 ns slow,
       0.055 ns fast), without which their clock insertion is short and
       the reset input read 0.053 ns pessimistic (run 059); and the
       comparison takes the flat form's port budgets from the reference
       registers that the hierarchical form's mean chose, reporting the
       offset to the flat mean (not judged; the flat session stops
       without the references). Run 059: 2 pins over 0.05 ns (0.053 ns).
       Run 060 (release 1.2): ``make check-boundary`` passes, 1,459 pins
       judged, each within 0.050 ns, worst 0.046 ns (shift hold, slow,
       element input, pessimistic); reference offsets up to 0.169 ns
       (shift, slow). Fixed (run record 060)
   * - L4
     - The routed-floorplan check refused the cascade count synchronizer on
       a hold buffer between its stages. Reading the DEF showed that the
       check had taken routing points for pins. The real faults were stages
       clocked from different leaves, in different rows, and the
       ``clk_sample`` reset synchronizer split across two rows of the root
       cluster.
     - medium
     - Every second stage is placed beside its first, both stages take one
       leaf, the net between them is kept from repair, and the root cluster
       keeps each pair in one row. The check reads connections only and now
       also refuses split leaves, split rows and any load between the stages.
     - ``make check-final-top``; run 033's DEF as the bad input
     - fixed: ``make check-final-top`` passes on the routed tops of runs 047 and 048 (after their ECO rounds): 17 synchronizers with both stages on one leaf, side by side, joined directly (run 040: 13 of 17)
   * - L5
     - The strict antenna deck found 38 items on 8 gates of run 033. The
       gates were hold cells on the cascade inputs at the top and one hold
       cell at a tile input (``acc_wdata[24]`` of tile 1) on a net under the
       50 um below which no diode was placed.
     - medium
     - Every tile input but the short element nets gets a diode beside the
       pin, and every delay cell, buffer or register on a cascade input path
       whose input net spans 50 um or more gets one beside its input (80 in
       run 038). A diode beside every cell of those paths (204) stopped
       global routing on a one-track overflow beside the cascade port
       buffers in run 038's first start.
     - ``make check-antenna``
     - fixed: run 058: the strict deck finds 0 items on 0 gates, with a diode beside every gate pin at 0.9 of the rule or above by OpenROAD's checker in each top ECO round (``flow/scripts/antenna_near.tcl``; 34 and 5 diodes); sign-off's antenna check passes. Before: run 055: 8 items on 2 gates, the ``D`` input of
       ``u_sum.p23_i[2]``, cumulative ratio 200.86 against 200 up to
       TopMetal1, no diode. Run 054: 6 items on 2 gates, the ``D`` input of
       ``u_sum.g_tile[2].scale_held[4]`` on ``net4592`` (from the repeater
       ``wire4594``), cumulative ratio 200.9 against 200, 150.7 of it on
       Metal4, no diode; nothing at the tile boundary or on the cascade
       inputs; sign-off's antenna check passes (run 052: the strict deck
       passed). OpenROAD's checker reads that net's Metal5 cumulative ratio
       as 199.95 against 200, so the ECO round's antenna repair had no
       violation there, and a scratch ``repair_antennas`` with ratio margins
       of 1, 5 and 10 on the final database found none either. Run 048: on its GDS (cascade-input diodes placed again, antenna repair at global route and in the ECO round) the strict deck finds no item at the tile boundary or on the cascade inputs; it finds 6 items on 2 gates, the input of one hold cell on the ``axi_wdata[1]`` port net (ratio 202.7 against 200), against 685 on 165 gates on run 040's. Sign-off's own antenna check passes. Open again in run 062 (commit 9492c88): the strict deck finds 10 items on 2 gates (Ant.b, Metal3 to TopMetal2), the delay cell behind ``u_tile2/acc_wdata[30]``, whose diode was joined on Metal4 while OpenROAD's checker saw no gate at the tile pin. Fixed again in run 063: each ECO round gives the tile inputs a stand-in gate area of 0.05 um2 (``ECO_TILE_GATE_AREA``), so the near-limit step sees them (one diode at ``u_tile2/acc_wdata[31]`` in the first round), and the strict deck finds 0 items (run record 063)
   * - L6
     - The tile passed setup by 0.005 ns, which a rebuild or a change of its
       views could turn negative.
     - medium
     - A scripted ECO after the final report repairs the routed tile on
       sign-off's extraction with the flow's 0.3 ns setup and 0.1 ns hold
       margins (run 034).
     - the tile's whole sign-off run
     - fixed: tile setup +0.377 ns and hold +0.092 ns in run 034, and the same from a clean checkout and an empty build folder at eight threads in run 038
   * - L7
     - In shift mode the ``clk_casc`` multiplexer passes ``clk_scan`` to the
       shallowest tree of the top, so the cascade registers were clocked
       1.67 ns (slow) and 0.82 ns (fast) ahead of the ``clk_sample``
       synchronizers that take their count (run 036, global route), and the
       flow strung 266 hold buffers on the shift paths between them.
     - medium
     - Ten ``sg13g2_buf_2`` stages on the multiplexer's test input, as for
       ``clk_cfg`` (``TOP_SCAN_CASC_STAGES``). In func mode the chain is off
       the path.
     - shift-mode hold before repair and the hold buffer count at the clock
       tree stage; sign-off clocks and slack items in shift mode
     - shift hold met: at the clock tree stage of run 038, 168 hold buffers
       were added in shift mode (run 036: 266), and run 040's sign-off run
       meets hold in shift mode at every corner (flat: +0.016 ns, fast); its
       shift-mode port skew misses only at the ``clk_cfg`` divider, a scan
       flop at the root (2.76 ns ahead of the mean, slow)
   * - L8
     - The top's detailed routing takes 2 h 59 min at eight threads (runs 038
       and 040: 20,893 violations after the first pass, 14 passes), most of a
       build of both levels, and its last passes work in the spine beside
       tile 0's east pins (118 pins at 0.84 um over 98 um). Its global
       routing ran with the kit's 0.05 layer reserve, not the configured 0.2:
       the platform's ``FASTROUTE_TCL`` takes the place of
       ``ROUTING_LAYER_ADJUSTMENT`` (run 043).
     - medium
     - None yet. A flat 0.2 on run 040's placement routes globally with no
       overflow and cuts the first pass to 16,085 violations (run 043, stopped
       after that pass); the tile's reserves overflow by 12,106. Spreading the
       tile's east pins was not tested: run 042's edited LEF did not reach the
       database.
     - the route stage's log; runs 042 and 043
     - fixed: with the band's room of L15, global routing keeps the 0.2
       reserve (``flow/covey_dbf/grt.mk``), and run 047's detailed routing
       ended with no violation after six passes in 39 min at twelve threads
       (13,752 violations after the first pass, against 20,893 in run 038
       and 23,044 in run 044 at no reserve). The pin spacing is not tested
   * - L9
     - The falling-edge cascade sampler took its clear from the
       ``clk_sample`` reset synchronizer, so its recovery was timed to the
       falling edge, half a period after release (func recovery -0.455 ns
       in run 040's sign-off run, -0.494 ns flat).
     - medium
     - A local register on ``clk_sample``, cleared by that synchronizer,
       releases the sampler's clear one cycle later. In test the sampler
       takes the synchronizer's output directly.
     - sign-off recovery items; the testbench (``+test=phase``, reset runs)
     - fixed: recovery and removal are met in func and shift at every
       corner in run 048's sign-off checks and run 050's whole run (run
       040: -0.455 ns); the
       testbench, coverage and mutants pass on commit d6ae4a7
   * - L10
     - The sampler's inverted clock came from a single ``sg13g2_xnor2_1``,
       whose output slew was 421.5 ps against the 150 ps clock slew limit
       (run 040).
     - low
     - An exclusive-OR with ``scan_mode`` and an ``sg13g2_inv_4``. A buffer
       after the gate was tried first and removed by synthesis, which
       drops buffers that the constraints do not name.
     - sign-off clocks item
     - fixed: the clocks check passes every item in run 048's sign-off
       checks and run 050's whole run (run 040: 421.5 ps)
   * - L11
     - In shift mode the ``clk_cfg`` divider, a scan flop clocked at the
       root on purpose (L2), sat 2.76 ns ahead of the mean clock arrival at
       the port registers, against the 1.2 ns port skew limit (run 040).
     - low
     - The sign-off configuration lists the divider as clocked apart from
       the port registers, with the reason written beside it.
     - sign-off clocks item in shift mode
     - fixed: the clocks check passes every item in both modes in run
       048's sign-off checks and run 050's whole run (run 040: 2.759 ns)
   * - L12
     - ``scan_out[3]`` missed output hold by 0.071 ns in shift mode (run
       040), from tile 2's reset synchronizer.
     - low
     - The shift-mode hold repair after the tree keeps 0.15 ns more at the
       scan outputs.
     - sign-off slack item, shift output hold
     - fixed: shift output hold is met at every scan output in run 048's
       sign-off checks and run 050's whole run. The 0.15 ns of the clock tree stage was not enough
       by itself: the ECO round moved ``scan_out[4]`` to -0.0008 ns in run
       047, so the round now reads the scan outputs' shift hold with the
       fast corner alone and adds delay cells below 0.2 ns (run 048: one
       each at ``scan_out[1]`` and ``scan_out[4]``)
   * - L13
     - The flow passes ``DETAIL_PLACEMENT_ARGS`` to its placement stage
       only, so the legalizations after the clock tree and at global route
       ran at the default reach, short of the 1,700 um that a repair buffer
       over a tile can need.
     - medium
     - The design's reach is given a second time as ``TOP_LEGALIZE_ARGS``,
       which the clock tree hook and the global-route wrapper read.
     - the clock tree and global-route logs (``DPL-0005`` reach, no
       ``DPL-0036``)
     - fixed: run 044's clock tree stage legalized at 3,541 sites and 39
       rows, and moved one cell 391.7 um
   * - L14
     - Keeping the synchronizer stages from repair (``DoNotTouch``) stopped
       the shift-mode hold repair with ``RSZ-3009``, where such a stage was
       the only load of a scan path that needed a hold buffer. The first
       ECO round of run 040 stopped on a resized fixed cell (``DPL-0033``).
     - medium
     - The pairs are fixed but not kept: after each repair they are abutted
       again around the sizes that it chose, and fixed cells that it
       resized elsewhere are released to legalization. Pairs of the clock
       root cluster, 1.92 um apart for an upsize in place, count as side by
       side, as the routed-floorplan check allows.
     - the clock tree stage and ECO round logs (``FLW-0966``, ``FLW-0985``)
     - fixed: run 044 abutted 17 pairs, moved 7 second stages and finished
       its shift-mode hold repair; the ECO rounds of runs 047 and 048 ran
       through, abutting all 17 pairs after their repair
   * - L15
     - Global routing of run 044 stopped with 4,591 overflows, nearly all
       in the west end of the band, between tile 0 and the cascade SRAM
       (x 0 to 430 um). The placement routes there with none at the 0.2
       reserve; the clock tree stage adds 158 hold cells on the cascade
       inputs and 31 ``clk_casc`` buffers to that corner (1,259 overflows at
       0.2), and the 125 cascade-input diodes of L5 add about 500 more.
     - high
     - Two causes, each fixed where it arises. The ``clk_casc`` test
       multiplexer, which the floorplan puts at the pin, had been left to
       the placer, which put it at x = 812 um: the clock ran 800 um east
       and its tree back, 1.13 ns of insertion at the fast corner, which
       set the delay cells and the tree buffers. It is now placed beside
       the pin and fixed before global placement. And the band is 63 rows
       tall instead of 53 (die 1,708.8 x 2,457.0 um, under the
       specification's 4,200,000 um2), which gives the gap under the SRAM
       101 um instead of 63; the cascade pins face that gap. Global
       routing keeps a 0.2 reserve and repairs antennas, and the
       cascade-input diodes are placed again (``flow/covey_dbf/grt.mk``).
       The global-route stage's timing repair stays skipped, for the ECO
       round.
     - run 044's global-route trials; run 047's trials and global route
     - fixed at global route: run 047 routed globally with no overflow at
       0.2 and at 0.1, with the 24 cascade-input diodes and the stage's
       41 antenna diodes (no antenna violation left); the capture registers
       are clocked 0.76 ns after the pin (fast). Run 046, the SRAM 240 um
       east, was not kept (cascade setup -2.94 ns, hold -0.85 ns). Shift
       mode still sets four delay cells on each cascade input (the
       ``clk_scan`` chain of the multiplexer now overshoots by 0.9 ns at
       the fast corner, run 047), which is not changed
   * - L16
     - ``scan_mode`` runs unbuffered from its port at the south-east scan
       pins to the clock root, along the band and to the ``clk_casc``
       multiplexer at the band's west end (18 loads, 4.82 ns slew against
       2.51 ns at the global route of run 047), and the reset-bypass gate
       that it drives at the root reaches the band the same way (3.11 ns).
       Both are constant under the flow's constraints, so the flow's repair
       never buffers them, and the routed database has no global routes, so
       the ECO round's repair cannot buffer any net (``RSZ-0074``). The
       ``clk_beam`` port buffer makes its register leaf drive 9 loads
       against 8 (run 040 and run 047's clock tree). That leaf is also the
       latest of the seven that clock the beam registers, 0.32 ns after the
       earliest at the fast corner, so beam outputs missed hold against the
       forwarded clock by up to 0.14 ns (fast corner alone, placement
       parasitics), which the ECO's own repair cannot see (with both
       corners loaded the forwarded clock's latency mixes them).
     - medium
     - The top's ECO round gives each net that is still over its slew limit
       a chain of ``sg13g2_buf_8`` repeaters, one at the centre of each
       group of at most seven loads within 150 um, visited nearest first,
       and moves registers from a clock leaf over the fanout limit to the
       nearest leaf of the same tree with room, never a synchronizer stage
       (``flow/scripts/chain_buffers.tcl``, ``ECO_CHAIN``). Ahead of its
       timing repair it hangs the port buffers of ``clk_beam`` and
       ``clk_cfg`` on the earliest leaf of the registers behind their data
       ports, so that no data register is clocked before the forwarded
       clock, and keeps those registers on their leaves.
     - sign-off electrical item; a trial on run 047's global route
       (placement parasitics)
     - open: on run 047's global-route database (placement parasitics) the
       chains added six buffers on ``scan_mode`` and three on the bypass
       gate's net, after which no pin was over its slew or capacitance
       limit; the forwarded clocks moved to their earliest leaves and one
       register left each over-full leaf, after which beam and AXI output
       hold read +0.053 ns and +0.055 ns at the fast corner alone (from
       -0.144 ns) and no pin was over the fanout limit. Fixed in run 048:
       electrical and clocks pass every item of their own in its sign-off
       checks, and hold is met at every port. In run 047 ``scan_mode`` had
       been within its limit when the round looked and its antenna repair
       then put diodes on it (74 slew misses), so ``scan_mode`` is now
       chained whatever its slew
   * - L17
     - The clock tree stage's setup repair strung 26 ``rebuffer`` cells one
       after another on the paths into ``u_sum.g_tile[3].sc_q`` (3.14 ns at
       the slow corner), which missed setup by 0.359 ns on 16 endpoints in
       run 048's sign-off checks. The placement stage strips such runs, and
       found none; the clock tree stage did not. The ECO round, with both
       corners loaded, read the path at -0.108 ns against its 0.3 ns margin
       and sized around it.
     - high
     - The clock tree stage strips runs of four or more rebuffer cells that
       each drive only the next, after its setup repair, and repairs setup
       again (``rebuffer_chains.tcl``, shared with the placement stage).
       With buffering allowed, that second repair strung a new run of 34 on
       the same paths (run 050's first build: -0.786 ns after the tree at
       the slow corner, placement parasitics), so it now sizes, swaps pins
       and removes buffers only, as the ECO round's setup repair does
       (commit c91bc90).
     - sign-off slack item; the clock tree stage's log (``FLW-0987``,
       ``FLW-0988``)
     - run 050: 32 cells stripped, none in runs after the second repair,
       clk_sample -0.23 ns after the tree (slow, placement parasitics; run
       047: -0.23 ns with the 26-cell run in place); sign-off's figure in
       the run record
   * - L18
     - The ECO round hangs each forwarded clock's port buffer on the earliest
       leaf of its data registers (L16). In run 050 the earliest
       ``clk_sample`` leaf of the beam registers already clocked eight of
       them, so the port buffer took it over the kit's fanout limit, and
       the fanout relief, which keeps the data registers where they are,
       stopped the round (``FLW-0935``).
     - medium
     - The port buffer takes the earliest leaf with room under the limit,
       or stays where it is when that is its own (commit 636f94d). In run
       050 both forwarded clocks stayed on the leaves that the tree gave
       them, 0.018 ns (``clk_beam``) later than the earliest at the fast
       corner.
     - sign-off output hold at ``beam_*`` and ``axi_*`` (func, fast); the
       round's log (``FLW-0989``, ``FLW-0986``)
     - fixed at sign-off in runs 052 to 054; run 054: output hold at the
       beam outputs +0.122 ns (fast) in sign-off's whole run and in flat
       timing. Run 052: flat timing in run record 052. Run 050 before the round (sign-off's extraction, fast corner
       alone): output hold +0.017 ns at ``beam_*`` and +0.07 ns at
       ``axi_rdata``. After it, sign-off's whole run meets hold everywhere
       (worst +0.021 ns), and flat timing (``make check-flat``, the tiles
       by their netlists) reads -0.003 ns at the beam outputs (func, fast).
       A leaf of room beside the earliest one, or an earlier leaf for the
       port buffer alone, is for the next build. Run 051: clk_beam's port buffer took the earliest leaf with room
       (1.264 ns, the earliest 1.238 ns full); sign-off's whole run misses
       output hold by 0.041 ns (fast) on 19 of 80 outputs, flat timing by
       0.066 ns. Run 052: the round reads each beam output's hold with the
       fast corner alone before it (``eco_port_hold.tcl``) and puts one or
       two delay cells ahead of each port buffer under 0.12 ns (33 of 34
       ports, commit 40658d2); sign-off's whole run meets output hold at
       every corner (+0.078 ns fast, at ``beam_valid``, which took no cell),
       and output setup is met (worst +0.894 ns, at ``scan_out[1]``)
   * - L19
     - The cascade SRAM's read data misses setup into its capture registers
       ``u_casc.word_cr`` by 0.137 ns on 11 endpoints (run 050's whole run,
       func, slow; run 048 had the same class at -0.136 ns behind the L17
       paths). The SRAM sits at the west end of the band with its pins at
       x = 12 to 710 um, and the placer put the 32 capture registers at
       x = 880 to 1,520 um, beside the logic that they feed, so the read
       data crosses the band through nine repeaters (1.23 ns of the path).
       The specification (Section 8.2) has that data registered with no
       logic in between, for the 1.4 ns that the SRAM leaves. The SRAM's clock pin is also the latest sink of the tree
       (3.18 ns late arrival, from a leaf buffer 545 um away that no other
       leaf near the SRAM can replace), which is the late end of the skew
       of L2.
     - high
     - Not fixed. Read on run 050 (scratch timing sessions on sign-off's
       database and extraction): the registers' outputs reach
       ``cascade_term`` with 5.2 ns to spare, so the capture registers can
       sit at the SRAM's pins and the long wire move behind them; the ECO
       round's sizing cannot recover the wire's 1.23 ns. A clock delay on
       the capture registers (useful skew) was not taken: their scan
       inputs have 0.15 to 0.26 ns of shift-mode hold at the fast corner and
       no shift-mode ECO round runs. The next build is to place the capture
       registers beside the SRAM's read data pins at placement, as the
       synchronizer pairs are, and to give the SRAM's clock pin a leaf
       beside it.
     - sign-off slack item; ``make check-flat`` (skew)
     - fixed in the flow: ``capture_regs_top.tcl`` places the 32 registers
       FIRM in a compact block below the SRAM's pin edge, east end at the
       pins' east end, before global placement (commit eb20218). Run 051:
       the read path +0.52 ns at global route (run 050 there: -0.03 ns, the
       same scratch session), and no read path among the whole run's misses
       at sign-off. A block centred on the pins was built too and gave a
       later tree (-0.92 ns after it); run record 051, Section 1. The SRAM's
       clock pin (3.35 ns at global route) is no longer the late end of the
       flat skew
   * - L20
     - The ``clk_cfg`` divider ``u_clock.cfg_divider`` is clocked at the
       root (0.25 ns at the slow corner) and, on the scan chain that the
       stitch orders by placement, drives the scan input of a register
       clocked from a leaf of the tree (3.1 to 3.4 ns). That hop misses
       func hold by 2.1 to 2.5 ns before the clock tree stage's repair in
       every build read (run 050, the trials of run 051) and takes a run of
       delay cells. In run 050's trial of the capture registers the repair
       stopped on it at -0.88 ns (run record 051, Section 1).
     - medium
     - Not changed. The repair met it in run 050 and in the east-end build
       of run 051. To be fixed at the stitch: the divider ends its chain,
       or its successor is a register clocked at the root.
     - the clock tree stage's hold repair; sign-off slack item
     - open: found by reading the trial's database (run 051, Section 1);
       no build has failed on it at sign-off
   * - L21
     - The ECO round of run 051 leaves three items of the top's whole run
       failing that run 050 passed: func setup -0.332 ns on 8 endpoints,
       ``u_sum.g_tile[0].sc_i[3]`` into ``u_sum.p01_i[22]`` through
       ``wire4222``, a ``sg13g2_buf_1`` wire repeater driving 183 fF at a
       1.16 ns slew (0.91 ns); one pin over the slew limit, ``chain_214500/A``
       (2.848 ns against 2.507 ns), the input of a repeater chain cell that
       the round added on one of 22 nets over their slew limit; one clock
       pin over the 150 ps clock slew at the typical corner,
       ``u_casc.cascade_term[27]/CLK`` (235 ps). Before its routing the
       round's own setup repair read +0.204 ns at its worst.
     - high
     - Traced on run 052's routed top, which repeats run 051's up to the
       round (the same databases after the tree and global routing):
       ``wire4222`` is not in the routed database, so the round's own
       ``repair_design`` made it, on a net that it timed on placement
       estimates (every ``sg13g2_buf_*`` shares the footprint ``buf``, so
       sizing could have upsized it had the round seen the miss). The clock
       pin hangs on a branch net of the tree (``clknet_5_26_0``, five leaf
       buffers and this one register) and read 232 ps at the typical corner
       before the round, so the tree stage left it; 13 registers hang on
       branch nets, the others at 45 to 135 ps. Changed in the flow
       (commits 40658d2 to 7188142, run record 052): ``sg13g2_buf_1`` is
       kept out of the round's repair; a repeater chain whose first cell
       lies beyond its radius from the driver gets a head buffer beside the
       driver; a register on a branch net whose clock slew at the slow
       corner exceeds 150 ps moves to the nearest leaf of its tree with
       room, ahead of the repair. A second func round on sign-off's
       extraction of the first round's routing is in the default since
       commit ba4902b (run 052 had left it out for its time). Since commit
       233f51e each round, after its repair, walks every setup path under
       its 0.3 ns margin and puts a ``sg13g2_buf_4`` beside the driver of
       each net whose slew at a load on the path exceeds 0.5 ns, since the
       kit has no ``xnor2`` or ``xor2`` above size 1 and the round cannot
       buffer a routed net (run record 053, Section 2).
     - sign-off slack, electrical and clocks items
     - fixed at sign-off in runs 053 and 054: with the second func round
       (commit ba4902b) and the setup buffers beside weak drivers (commit
       233f51e, ``setup_slew_buffers``: 4 buffers in the first round, 1 in
       the second), the top's whole run passes slack, electrical and clocks;
       worst setup +0.070 ns (func, slow,
       ``u_sum.g_tile[1].scale_held[2]`` into ``u_sum.g_tile[1].sc_i[21]``),
       clock slew 113 ps at most. Run 052 (GDS stage at 7188142): clocks passes (the two
       registers moved to leaves 41 um from their buffers); slack fails
       func setup alone, -0.151 ns on 6 endpoints, a register driving
       235 fF and a ``sg13g2_xnor2_1`` driving 83 fF over 276 um on one
       path, which the round read at +0.204 ns: the round's new nets are
       timed on wire-load models (``EST-0027`` in its log), and the nets that
       it routes again are read on the routing before it (the register's
       net went from 157 to 197 fF). Electrical fails on ``tile_rdata[11]``
       (2.919 ns), whose head buffer went to the driving tile's centre;
       the flow takes the pin's place since 7196256, not yet built. Run
       051: slack, electrical and clocks failed on the figures above
   * - G1
     - Gate-level ``+test=axi`` from random start seeds 3 and 6 read
       ``CASC_STATUS.PHASE`` set after reset (run 037). The simulators clear
       an asynchronously reset flop on the falling edge of its clear, and the
       cascade domain's clear comes from a synchronizer whose output can
       start low, with ``clk_casc`` stopped in most runs, so the write count
       kept its random start. Silicon clears by level, so the design is
       right and the testbench was not.
     - low
     - The testbench gives ``clk_casc`` two edges inside the first reset,
       while the cascade domain is held in reset. The RTL is unchanged.
     - the RTL testbench with random start (Verilator ``+verilator+rand+reset+2``)
       at seeds 1 to 8, and sign-off's gate-level runs
     - fixed: the RTL testbench from random start passes at seeds 1 to 8
       (3 and 6 failed before); sign-off's gate-level runs passed at the
       tile in runs 038 and 039

5 Coverage still missing
========================

The checks that the tables name but that do not exist or have not run are
listed in the following table.

=========================================================  ===========  =============================================
Check                                                      Cases        State
=========================================================  ===========  =============================================
Metastability at the sampling edge                         R2, C3       not shown by a zero-delay RTL simulation
Slow drift of the edge across a decision point             C3           not run; the jitter of +test=phase crosses
                                                                        it in both directions every few cycles
An edge inside the guard band that never crosses           C3           not detectable by design, so calibrated over
the decision point                                                      the board's range (Section 5.5)
Hierarchical against flat timing on every boundary path    L3           runs 060 and 065: pass, within 0.050 ns
A whole top sign-off run with the decks and gatesim        L1 to L21    run 054: SIGNOFF PASS, decks and gatesim
                                                                        included, and the release run too; run 055:
                                                                        SIGNOFF PASS (no release run); runs 064 and
                                                                        065 (release 1.3), on the top RTL of 60f4895:
                                                                        SIGNOFF PASS, and the release runs too
Mutant 9: ``u_gain.scaled_q`` of tile 2 never reset        mutants      survives; differs only between a tile reset
                                                                        and the tile's next edge, where the product
                                                                        is zero, so no port shows it (traced by
                                                                        reading; the command's prover undecided)
Mutant 23: state SRAM model's read data on a write         mutants      survives; every use of the state word
                                                                        follows a fresh read (traced by reading;
                                                                        prover undecided)
Mutant 30: ``shadow_issued`` of tile 0 never reset         mutants      survives in sign-off (the command's prover
                                                                        undecided); masked in the stopped state and
                                                                        cleared by the restart: proved to change no
                                                                        output of ``dbf_tile_ctrl`` under any inputs
                                                                        after a reset, from any start, by
                                                                        ``tests/test_mutant_reset.sh`` (SymbiYosys,
                                                                        ABC PDR), which CI runs
Tile mutant 109: ``u_delay.write_pointer`` never reset     mutants      survives (run 045); the pointer only chooses
                                                                        which stale words the line returns in the
                                                                        first cycles after release, before the
                                                                        tile's term rejoins (read, not proved)
=========================================================  ===========  =============================================
