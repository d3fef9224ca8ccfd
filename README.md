# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 033): north band, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (run 038): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

The tile is **signed off**: its `signoff run --release` on the database of
run 038 (run 039) ends in SIGNOFF PASS, with 0.377 ns of setup and 0.092 ns
of hold margin. The top is **not signed off**. Run 038 built both levels
from a clean checkout into an empty build folder. Its top was still in the
antenna repair after detailed routing at this commit, so the top has no
whole `signoff` run on the present RTL and flow, and its sign-off figures
below are those of run 033 (commit 5ab3bfb), before this RTL and flow. The RTL is frozen at commit
9a69bd2, which added the cascade phase setting of design review case C3 to
the freeze of 1dc812e.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics. Run 038 built both levels from a clean checkout of
commit a6ea178 into an empty build folder at eight flow threads, with the
tile's whole run beside the top's flow; the top stopped once in global
routing and was run again from that stage at commit b803a33 (run record
038). Run 039 is the tile's `signoff run --release` on run 038's database.
The RTL and testbench are those of commit 9a69bd2 but for the testbench's
`clk_casc` edges in the first reset (commit cf2836e).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | runs 038, 039 (bench) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | runs 038, 039 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | runs 038, 039 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | runs 038, 039 (bench `+test=restart`); `+test=stops` in `doc/restart_results.rst` |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 039 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | runs 038, 039, a6ea178 |
| Top setup and hold, every mode and corner | no negative slack | run 033: setup -0.26 ns, hold -0.09 ns (func); setup -0.39 ns, hold -0.34 ns (shift). Run 038 routed with no router violation; setup -0.240 ns at global route on the flow's estimate (`u_casc.word_cr[3]`), not yet extracted or signed off | runs 033 (5ab3bfb), 038 (b803a33) |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.173 ns, latency 1.54 ns | run 039 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | run 033: 2.47 ns (slow), 0.83 ns (fast), missed; run 038 not measured | `make check-flat` on run 033 |
| Clock insertion from `clk_sample` | at most 4.6 ns | run 033: 4.46 ns; run 038 not measured | `make check-flat` on run 033 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | not yet run on a routed top of the present flow; on run 033's top with run 037's tile the elements' inputs differ by about 0.3 ns | `make check-boundary`, development run |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.75 % | runs 039, 033 |
| DRC and LVS | clean, no waiver | tile clean; top DRC and LVS clean (tiles merged) | runs 039, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,419.2 um (4,133,929 um2, 1.42:1); tile 1,560 x 536.76 um (837,346 um2) | runs 038, 039 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 95 %; tile 96.7 % and 95 % | `signoff --only bench,coverage,mutants` at 9a69bd2 (top); run 039 (tile) |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.2 %; tile 100 % and 100 % | `signoff --only bench,coverage,mutants` at 9a69bd2 (top); run 039 (tile) |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at 9a69bd2), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), and the tile through sign-off (run 039, SIGNOFF PASS
with the release bars, on a database that a clean build repeats exactly at
eight threads). The project's own checks in `make checks` each fail on a
bad input; `tests/` holds those cases and CI runs them.

Changed in the top's flow and not yet judged by a whole top sign-off run:

- the tile's views are timed on sign-off's extraction with the derates
  folded in and a 0.8 ns input slew limit (design review L3);
- `rst_n` is a test-port input in shift mode, with recovery and removal
  checked (L1);
- synchronizer stages abutted, on one leaf, with the net between them kept
  from repair (L4); reset synchronizer clock chains of 13 stages in place of
  24; chains on the `clk_cfg` (12 stages) and `clk_casc` (10 stages) test
  inputs for shift mode (L7); the cascade SRAM's read clock on the register
  tree (L2);
- diodes at every tile input but the short element nets, and on the
  cascade-input paths where a net spans 50 um or more (L5);
- one timing ECO round on the routed top in func mode, on sign-off's
  extraction, and `scan_in` port buffers.

Open:

- Top sign-off on the present RTL and flow. Run 038's top finished detailed routing with no violation (14 passes from 20,893 violations, 2 h 59 min at eight threads) and was routing again after the antenna repair that follows it (60 violations, 96 diodes; 45 router violations left after nine passes) at this commit, ahead of the fill, the ECO on sign-off's extraction, the GDS and the whole sign-off run.
  The last whole top run (run 033, commit 5ab3bfb) failed slack, clocks
  and electrical, with the figures in the table above.
- Flat timing, skew and insertion (`make check-flat`), the gating,
  recovery and removal report, the routed-floorplan check and the strict
  antenna deck have not been run on a top of the present flow. On run 033
  they failed with the figures in `signoff/pending`.
- Hierarchical against flat timing at the tile pins (L3). `make
  check-boundary` compares the two at every tile pin. Its development run,
  on run 033's top with the tile of run 037, differed by about 0.3 ns at
  the element inputs in setup and hold, which traced to the tile view's
  hold constraint at those pins (-0.22 ns where flat timing through the
  tile gives about +0.12 ns) and to the input-delay reference register,
  which the sign-off command's constraint procedure picks from the top in one form and
  from inside a tile in the other (about 0.07 ns). Neither is fixed.
- A shift-mode ECO round is left out of the flow for its routing time
  (`TOP_ECO_MODES`); shift-mode hold rests on the repair after the tree.
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).
- Release 1.0 (`signoff run --release` at the top, the hand-off folder from
  final runs, the tag) waits for a top sign-off run.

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
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs (the tile's beside the top's flow, `SIGNOFF_JOBS` cores each, `SIGNOFF_FLAGS=--record` to record their figures), then the own checks and the hand-off views in `build/handoff/` |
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
