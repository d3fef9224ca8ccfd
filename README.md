# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 048, after its ECO round): north band with the cascade SRAM at its west end, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (run 038): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

The tile is **signed off**: its `signoff run --release` ends in SIGNOFF
PASS on the database of run 038 (run 039) and again on this session's
build (run 049, whose final database has the same SHA-256 as run 045's),
with 0.377 ns of setup and 0.092 ns of hold margin; run 045's whole run
(with the kit's extra DRC rules) on the same database ended in SIGNOFF PASS.
The top is **not signed off**. Run 047 gave the west end of the north band
room (design review L15): the band has 63 rows and the `clk_casc` test
multiplexer sits at its pin, so global routing keeps its 0.2 reserve and
detailed routing ends with no violation in 39 minutes at twelve threads
(L8). After the ECO round of run 048, sign-off's timing, layout and logic
checks (`--only`, without the decks, gate-level simulation and bench) pass
every item but one: func setup misses by 0.359 ns at the slow corner on 16
endpoints, through a run of 26 buffers that the clock tree stage's repair
strung (L17, fixed in the flow and not yet run). No whole top run has been
made since run 040. The RTL is frozen at commit d6ae4a7, which changed the
phase sampler's clock and reset and the source of `cfg_phase` for run 040's
misses (design review L2, L9, L10) after the freeze of 9a69bd2 (C3).

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics. Run 038 built both levels from a clean checkout of
commit a6ea178 into an empty build folder at eight flow threads, with the
tile's whole run beside the top's flow; the top stopped once in global
routing and was run again from that stage at commit b803a33 (run record
038). Run 039 is the tile's `signoff run --release` on run 038's database.
Run 040 took the top on from run 038's global route (commit 8546b37 for
detailed routing, ca2948f for the rest, without the ECO round) and judged
it with a whole run beside the tile's. The RTL and testbench are those of
commit 9a69bd2 but for the testbench's `clk_casc` edges in the first reset
(commit cf2836e). Run 047 built the top again on the RTL of d6ae4a7 from
synthesis, on a build folder whose tile has the same final database as run
045's; run 048 is its GDS stage again with the ECO round's fixes (commit
5633559), judged by sign-off's timing, layout and logic checks only.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | runs 038, 039 (bench) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | runs 038, 039 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | runs 038, 039 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | runs 038, 039 (bench `+test=restart`); `+test=stops` in `doc/restart_results.rst` |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 039 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | runs 038, 039 (a6ea178), run 045 (656b5df) |
| Top setup and hold, every mode and corner | no negative slack | run 048: func setup -0.359 ns on 16 endpoints (slow, through 26 rebuffer cells, design review L17); hold +0.026 ns, recovery, removal and gating met in func and shift at every corner (run 040: setup -0.625 ns, recovery -0.455 ns, shift output hold -0.071 ns) | run 048 (5633559, sign-off checks without decks and gatesim) |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.173 ns, latency 1.54 ns | run 039 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | run 048: 1.043 ns (slow), missed; 0.520 ns (fast) (run 040: 1.114 and 0.613 ns) | `make check-flat` on run 048 |
| Clock insertion from `clk_sample` | at most 4.6 ns | run 048: 3.226 ns (slow) | `make check-flat` on run 048 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | run 048: up to 0.441 ns, 1,324 pin differences over 0.05 ns (run 040: 0.478 ns, 1,289); at the element inputs 0.36 ns falls to 0.06 ns with views written at the delivered input slews (run 041) | `make check-boundary` on run 048; run 041 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.75 % | runs 039, 033 |
| DRC and LVS | clean, no waiver | tile clean; top DRC and LVS clean (tiles merged) | runs 039, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,457.0 um (4,198,522 um2, 1.44:1; the band 37.8 um taller than run 040's for L15); tile 1,560 x 536.76 um (837,346 um2) | runs 047, 048; 039, 049 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 100 %; tile 100 % and 95 % | `signoff --only bench,coverage,mutants` on the RTL of d6ae4a7 with the testbench of be84b58 (top); run 045 (tile) |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.0 %; tile 100 % and 100 % | `signoff --only bench,coverage,mutants` on the RTL of d6ae4a7 with the testbench of be84b58 (top); run 045 (tile) |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at d6ae4a7), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), the tile through sign-off (runs 039 and 049, SIGNOFF
PASS with the release bars, on a database that a clean build repeats
exactly at eight threads), and at the top the room of the band's west end
(L15), the detailed routing time (L8, 39 minutes in run 047), the
synchronizer pairs of the routed floorplan (L4) and the misses of run 040
in antenna, electrical, clocks, recovery and shift output hold (run 048). The project's own checks in `make checks` each fail on a
bad input; `tests/` holds those cases and CI runs them.

On the RTL of d6ae4a7 and the testbench of be84b58, `signoff run
signoff/covey_dbf.toml --only lock,design,bench,coverage,mutants` passes
every item: lines 99.7 %, branches 98.0 %, mutants 90 % of all and 100 % of
control. Three mutants of the top survive (9, 23 and 30). Each was traced
by reading and no port stimulus was found that tells it apart from the
design, and the command's prover did not decide them. They are listed in
the design review, Section 5. The tile's whole run of run 045 lists one
survivor of its own (109, `u_delay.write_pointer` never reset), which has
not been traced.

Open (figures in `signoff/pending`, run records 040 to 049):

- Top sign-off. No whole top run has been made since run 040. Run 048's
  sign-off checks (timing, layout and logic; the decks, gate-level
  simulation, RTL comparison, power, IR drop and bench left out for time)
  pass every item but func setup at the slow corner: -0.359 ns on 16
  endpoints into `u_sum.g_tile[3].sc_q`, through 26 rebuffer cells that
  the clock tree stage's setup repair strung one after another. The clock
  tree stage now strips such runs and repairs again (design review L17);
  that has not been built. Antenna, electrical and clocks, which failed in
  run 040, pass.
- The top's checks of the tile (`lvs` inside the tile, `levels`) need the
  tile's whole run on the same GDS under `build/signoff/dbf_tile`. Run
  047's sign-off run stopped with that item in error, since the flow wrote
  the tile's GDS again after run 045; the tile's release run of this build
  (run 049) went to a folder of its own.
- Flat timing on run 048 (`make check-flat`): func setup -0.580 ns (slow,
  the same paths as L17), skew 1.043 ns (slow) and 0.520 ns (fast) against
  0.6 ns (run 040: 1.114 and 0.613 ns); insertion 3.226 ns passes, and hold,
  recovery, removal and gating are met in both modes at both corners. The
  gating, recovery and removal report reads whole runs and was not written
  again. The hierarchical-against-flat comparison at the tile pins (L3)
  differs by up to 0.441 ns on 1,324 pins. The strict antenna deck finds 6
  items on 2 gates on run 048's GDS (run 040: 685 on 165), the input of
  one hold cell on the `axi_wdata[1]` port net at a cumulative ratio of
  202.7 against 200.
- The top's timing excerpts in `doc/reports/covey_dbf_timing.txt` are run
  048's: its sign-off run of the timing, layout and logic checks, not a
  whole run as the generated header says, and its flat timing. The tile's
  are run 038's.
- The cascade inputs carry four delay cells each, set by shift mode: the
  `clk_scan` chain ahead of the `clk_casc` multiplexer now overshoots by
  0.9 ns at the fast corner since the multiplexer moved to its pin (run
  047); fewer stages would save delay cells. Not changed.
- A shift-mode ECO round is left out of the flow for its routing time
  (`TOP_ECO_MODES`); the scan outputs' shift hold is met by the func
  round's delay cells (run 048).
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).
- Release 1.0: the `make -k signoff` from a clean checkout that the release
  needs has not passed at the top, so no release tag is set.

Each open item that a check judges stands in `signoff/pending` with its
figure and the run that gave it.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit (`$PDK_ROOT`) and the sign-off command `signoff`, which is the
project's sign-off and which the project does not wrap or copy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: testbench, mutants and coverage at both levels, the tile through global placement with its checks, the floorplan check, the bad-input tests of the floorplan check, the stop-and-restart results, the hand-off, the report excerpts and the boundary comparer, and `signoff run --early` at both levels |
| `signoff run signoff/covey_dbf.toml --only lock,design,bench` | the testbench on the RTL |
| `make tile-gds tile-abstract` | the tile to GDS and its views, one Liberty view a corner |
| `make top-gds top-abstract` | the top to GDS with the tiles merged, and its views |
| `make model-test` | the reference model's own test |
| `make -k checks` | the project's own checks on the outputs of the whole sign-off runs: reset four-state simulation on the RTL and the final netlists, flat timing with skew, insertion, gating, recovery and removal, hierarchical against flat slack at every tile pin (`check-boundary`), the report of those, scan flush, tile abstract pin sides, top global-route overflow, the strict antenna deck on the top's GDS, the routed floorplans with the synchronizer pairs, and the bad-input tests |
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs (the tile's beside the top's flow, `SIGNOFF_JOBS` cores each, `SIGNOFF_FLAGS=--record` to record their figures), then the own checks (`CHECK_JOBS` at a time, the gating, recovery and removal report last) and the hand-off views in `build/handoff/`; `TOP_ECO_MODES=` leaves out the top's ECO round |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest (`scripts/handoff.sh`) |
| `python3 scripts/restart_results.py --out DIR` | the stop-and-restart results document from a bench run's logs |
| `make check-timing-report` | the gating, recovery and removal report from the sign-off runs and flat timing |
| `make tile-picture top-picture` | the layout pictures in `doc/images/` |
| `make report-excerpts RUN=NNN COMMIT=HASH` | short excerpts of both whole runs' timing reports and of flat timing in `doc/reports/` |

Results land under `build/` (a link to a cache folder is fine). The records of
the flow runs are in `runs/`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | data path, beam states, cascade, tiles, switch, clocks, resets, size |
| `doc/interface.rst` | ports, registers, ordering rules, scan chains |
| `doc/floorplan.rst` | floorplan, clocking and power plan with the derived sizes |
| `doc/integration.rst` | row connection, bring-up, switch delays, hand-off views |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/restart_results.rst` | stop-and-restart results (generated) |
| `doc/timing_checks.rst` | gating, recovery and removal timing (generated) |
| `runs/runs.rst` | the table of flow runs and their records |
