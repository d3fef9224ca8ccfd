# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 040, built without the ECO round): north band, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (run 038): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

The tile is **signed off**: its `signoff run --release` on the database of
run 038 (run 039) ends in SIGNOFF PASS, with 0.377 ns of setup and 0.092 ns
of hold margin; run 040 repeated that database byte for byte, and its whole
run there (`make -k signoff`, commit ca2948f) ended in SIGNOFF PASS. The top is
**not signed off**. Run 040 took the top of run 038 on from its global
route through detailed routing, the GDS with the tiles merged and a whole
`signoff` run, but without the ECO round on sign-off's extraction, whose
first attempt stopped in legalization (the fix, commit ee245b6, has not
run). Its whole run had failed on antenna, slack, electrical and clocks by
the time of this commit, with the figures below, and had not finished;
hold is met in func and shift mode at every corner. The
RTL is frozen at commit 9a69bd2, which added the cascade phase setting of
design review case C3 to the freeze of 1dc812e.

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
(commit cf2836e).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | runs 038, 039 (bench) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | runs 038, 039 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | runs 038, 039 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | runs 038, 039 (bench `+test=restart`); `+test=stops` in `doc/restart_results.rst` |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 039 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | runs 038, 039, a6ea178 |
| Top setup and hold, every mode and corner | no negative slack | run 040, without the ECO round: func setup -0.625 ns on 65 endpoints (the `clk_cfg` divider's output read as data), func recovery -0.455 ns (reset into the falling-edge cascade synchronizer, half a period), shift output hold -0.071 ns (`scan_out[3]`); hold met in func and shift at every corner | run 040 (ca2948f) |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.173 ns, latency 1.54 ns | run 039 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | run 040: 1.114 ns (slow), 0.613 ns (fast), missed (run 033: 2.47 and 0.83 ns) | `make check-flat` on run 040 |
| Clock insertion from `clk_sample` | at most 4.6 ns | run 040: 3.426 ns (slow) | `make check-flat` on run 040 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | run 040: up to 0.478 ns, 1,289 pin differences over 0.05 ns; at the element inputs 0.36 ns falls to 0.06 ns with views written at the delivered input slews (run 041) | `make check-boundary` on run 040; run 041 |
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

Judged for the first time by a whole top run in run 040 (without the ECO
round): the tile's views on sign-off's extraction (L3), `rst_n` as a test
port input in shift mode (L1), the synchronizer rules (L4), the clock chains
of the reset synchronizers and of the `clk_cfg` and `clk_casc` test inputs
(L7), the cascade SRAM's read clock on the register tree (L2), the diodes at
the tile inputs and on the cascade-input paths (L5). Shift-mode hold, the
class that failed most in run 033, is now met at every corner; routing,
equivalence, gate-level simulation (24 of 24), coverage, the power grid and
IR drop passed. The whole run's LVS, mutants and DRC had not reported when
this commit was made, so the run wrote no record and no `report.json`.

Open (figures in `signoff/pending`, run records 040 to 043):

- Top sign-off. Run 040's whole run had failed on antenna (60 nets; the ECO
  round's repair placed 96 diodes for them in its stopped attempt), slack (func setup -0.625 ns on the `clk_cfg`
  divider's data paths; func recovery -0.455 ns into the cascade parity
  synchronizer, which the falling-edge sampler clock times at half a
  period; shift output hold -0.071 ns at `scan_out[3]`), electrical (98
  slew misses; the ECO round, which repairs on sign-off's extraction, did
  not run) and clocks (421 ps of
  clock slew at the cascade parity synchronizer; the `clk_cfg` divider,
  a scan flop at the root, 2.76 ns ahead of the mean in shift mode) by
  the time of this commit, with LVS, mutants and DRC still running. The release run (`signoff run --release`) on the same database
  had reported failures on antenna and on the kit's off-grid rule for
  Metal1 pins (4,096 items, the first inside tile 0's outline) and had
  not finished.
- The ECO round on the routed top stopped twice in run 040 (legalization
  reach, then a resized fixed synchronizer); both causes are fixed in
  `flow/scripts/eco.tcl` but not yet run.
- Flat timing (`make check-flat`): skew 1.114 ns (slow) and 0.613 ns (fast)
  against 0.6 ns, func setup -0.827 ns and recovery -0.494 ns; insertion
  3.426 ns passes. The strict antenna deck finds 685 items on 165 gates on
  the GDS built without the ECO round. The routed-floorplan check refuses
  four stages of the cascade count synchronizer that do not abut (L4).
- Hierarchical against flat timing at the tile pins (L3): up to 0.48 ns on
  run 040. The element inputs are explained by the single 0.8 ns input
  transition at which the tile's scalar views are written (run 041); the
  access inputs, `scan_in` in func mode and the outputs are not.
- The top's detailed routing takes 3 h (L8). Its global routing ran with
  the kit's 0.05 layer reserve, not the configured 0.2 (run 043), and the
  configuration's comment on that is wrong until the top is rebuilt.
- A shift-mode ECO round is left out of the flow for its routing time
  (`TOP_ECO_MODES`).
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).
- Release 1.0: the `make -k signoff` from a clean checkout that the release
  needs has not been run on the present flow, and the top is not signed
  off, so no release tag is set.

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
