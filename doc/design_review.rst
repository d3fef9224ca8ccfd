=========================
Covey-DBF Design Review
=========================

1 Review
========

The plan was reviewed before any design work, against the requirements alone.
The reviewers worked concrete cases through it and recomputed its budgets, and
each fault that they could show is listed below with its failing case (R1 to
R11). A second review raised five more cases against the cascade link and the
handling of beam states and tile resets (C1 to C5). No requirement was eased.

A case is rated high when it puts wrong samples into the beam with no flag or
stops the block, and medium when it breaks a budget or a margin, or needs a
narrow condition to appear. Sections cited are those of the Covey-DBF Receive
Beamformer Specification unless another document is named.

2 Plan review
=============

The findings of the plan review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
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
     - +test=cascade at the minimum and the maximum alignment, +test=switch
   * - R2
     - After ``clk_casc`` stopped, the next word read still held the sample of
       one lap earlier and was added before a detector of clock toggles could
       act. A faster detector raised false losses when the two clock edges
       were close.
     - high
     - Each word carries its lap bit. A stale word is added as 0 and the link
       is lost from it, and the detector is not reset with the cascade domain
       (Sections 5.1 and 5.3).
     - +test=cascade, stops at every offset of a 16-cycle window, phases on
       the sampling edge, and a long run at the edge with no false loss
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
       edge remains as case C3.
     - +test=cascade, phase sweep in 0.2 ns steps with a relink at each step
   * - R4
     - A tile restarted at delay 10 rejoined after about 32 cycles, and a
       switch to delay 255 then read words written before the stop. A tile
       restarted after a prefetch applied its cleared shadow at the next
       switch.
     - high
     - The term returns at a fixed cycle after a refill for delay 255, and
       the restart loads the current state into active and the next into
       shadow, repeating both when an apply lands during them. The restart
       takes 301 cycles against 320 (Section 6.3).
     - +test=restart, with restarts between a prefetch and its apply and
       switches from delay 0 to 255 just after rejoining
   * - R5
     - The ``clk_cfg`` divider register sat on a scan chain, so in shift mode
       ``clk_cfg`` followed the scan data. Reset synchronizer stages on the
       chains cleared whole domains while shifting.
     - high
     - ``clk_cfg`` has its own test multiplexer after the divider
       (Section 8.1). In ``scan_mode`` every domain's reset comes straight
       from ``rst_n`` (Section 9.1).
     - scan flush simulation through every chain, shift-mode timing with
       ``clk_cfg`` at 40 ns from ``clk_scan``
   * - R6
     - A state read accepted on the same ``clk_cfg`` edge as the tile's stop
       bit reached the SRAM after the clock gate had closed, so
       ``axi_rvalid`` never rose.
     - medium
     - The gate closes only once no access or state load to the tile is in
       flight, and later accesses complete with SLVERR (Sections 6.2 and 6.6,
       and the interface, Section 4).
     - +test=axi, stop and reset written at every offset from -4 to +4 cycles
       against a read and a write to that tile with a prefetch in flight,
       +test=resets
   * - R7
     - A switch from delay 0 to 200 changed the weights, read address, FIR
       phase and gain on one edge, and the beam mixed the two states for up
       to 259 samples in a way that nothing defined.
     - medium
     - The transient is defined sample by sample and the model follows it
       (Section 4.2). Strobes are at least 512 samples apart, so transients
       never overlap (Section 7.1).
     - +test=switch and +test=delays, switches between delays 0 and 255 both
       ways at the minimum strobe spacing
   * - R8
     - The tile abstracts block every layer over the tiles, and an 80 um
       spine had fewer usable vertical tracks than north-south top nets.
     - medium
     - The spine is 110 um wide from a count of nets and tracks per layer,
       with one shared access bus and one combined return (Section 4.3). The
       final sum sits at the north-east end of the band, so the cascade does
       not use the spine (Covey-DBF Floorplan, Clocks and Power, Section 4).
     - top global route with tile abstracts, with no overflow
   * - R9
     - ``clk_beam`` was forwarded from the root. With insertion above about
       3.8 ns the beam data left up to 3 ns after their clock and failed the
       3.3 ns output budget.
     - medium
     - ``clk_beam`` is taken from a leaf balanced with the beam registers
       (Section 8.1).
     - flat timing (make signoff) of the ``beam_*`` outputs against
       ``clk_beam`` at the slow and fast corners
   * - R10
     - An SRAM clock tapped 0.7 ns early broke the 0.6 ns skew limit, and data
       from a nearby register still missed the SRAM's 1.05 ns input hold at
       the slow corner.
     - medium
     - SRAMs are clocked with their registers, the skew counts SRAM clock
       pins, and delay cells close input hold. Read data is registered with
       no logic in between (Section 8.2).
     - skew and insertion report (make signoff), SRAM input hold in flat
       timing (make signoff) at both corners
   * - R11
     - The tile clock and reset pins were on the west edge while their
       drivers sat in the spine, so each branch crossed 1,560 um of blocked
       tile with about 1 ns of slew.
     - medium
     - ``clk_tile`` and ``rst_n`` are on the east edge at the same offset on
       every tile (the interface, Section 2).
     - floorplan check (CI), skew and insertion report (make signoff)

3 Second review
===============

The cases of the second review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``clk_casc`` stopped for 20 cycles at a lag of 100. Every word read
       afterwards still carried the lap bit that the read side expected, so
       the link stayed up with the cascade term 20 samples early.
     - high
     - The distance ws - r is checked in every cycle, and the link is lost
       when it moves by more than 1 from its value at link-up (Section 5.3).
       A stop of exactly one cycle still shifts the cascade term by one
       sample until the next realignment, which Section 5.3 states as a
       limitation.
     - +test=cascade
   * - C2
     - After a long stop of ``clk_casc`` the link came up after 16 steps while
       words and a strobe written before the stop still lay within the
       alignment, so they were replayed into the beam.
     - high
     - Link-up needs 256 successive steps, so every word within the largest
       alignment was written after the clock restarted (Section 5.2).
     - +test=cascade
   * - C3
     - Any measurement of the clock phase has a decision point. With jitter
       at that point, two link-ups can choose lags one cycle apart, so the
       cascade latency and the strobe differ by one sample between them.
     - medium
     - None. Every phase measurement has such a point, and a programmed phase
       setting was proposed but is not built. The specification states the
       limitation (Section 5.4). Open.
     - +test=cascade phase sweep, at fixed phases only. Jitter at the
       decision point is not tested.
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
     - +test=prefetch
   * - C5
     - A ``TILE_RESET`` write to a running tile cleared its pipeline while its
       term was still in the sum, and the tile then ran with cleared state
       registers.
     - high
     - A tile reset is carried out as a stop followed by a restart
       (Section 6.5).
     - +test=resets
