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
of hold margin, and its whole run on the same database in run 040 ended in
SIGNOFF PASS. Run 045 built the tile again from an empty build folder on a
new machine at commit 656b5df, and its whole `signoff` run ended in SIGNOFF
PASS with every recorded figure unchanged. The top is **not signed off**. Its last whole
run (run 040, commit ca2948f, without the ECO round) failed on antenna,
slack, electrical and clocks. The RTL and flow changes made for those
misses (commit d6ae4a7 and after) have not reached a routed top: run 044,
the top built on them, stopped twice before detailed routing, and its
diagnosis found the west end of the north band, between tile 0 and the
cascade SRAM, too full to route after the clock tree stage (design review
L15). The RTL is frozen at commit d6ae4a7, which changed the phase
sampler's clock and reset and the source of `cfg_phase` for run 040's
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
(commit cf2836e).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | runs 038, 039 (bench) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | runs 038, 039 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | runs 038, 039 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | runs 038, 039 (bench `+test=restart`); `+test=stops` in `doc/restart_results.rst` |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 039 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | runs 038, 039 (a6ea178), run 045 (656b5df) |
| Top setup and hold, every mode and corner | no negative slack | run 040, without the ECO round: func setup -0.625 ns on 65 endpoints (the `clk_cfg` divider's output read as data), func recovery -0.455 ns (reset into the falling-edge cascade synchronizer, half a period), shift output hold -0.071 ns (`scan_out[3]`); hold met in func and shift at every corner | run 040 (ca2948f) |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.173 ns, latency 1.54 ns | run 039 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | run 040: 1.114 ns (slow), 0.613 ns (fast), missed (run 033: 2.47 and 0.83 ns) | `make check-flat` on run 040 |
| Clock insertion from `clk_sample` | at most 4.6 ns | run 040: 3.426 ns (slow) | `make check-flat` on run 040 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | run 040: up to 0.478 ns, 1,289 pin differences over 0.05 ns; at the element inputs 0.36 ns falls to 0.06 ns with views written at the delivered input slews (run 041) | `make check-boundary` on run 040; run 041 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.75 % | runs 039, 033 |
| DRC and LVS | clean, no waiver | tile clean; top DRC and LVS clean (tiles merged) | runs 039, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,419.2 um (4,133,929 um2, 1.42:1); tile 1,560 x 536.76 um (837,346 um2) | runs 038, 039 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 100 %; tile 100 % and 95 % | `signoff --only bench,coverage,mutants` on the RTL of d6ae4a7 with the testbench of be84b58 (top); run 045 (tile) |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.0 %; tile 100 % and 100 % | `signoff --only bench,coverage,mutants` on the RTL of d6ae4a7 with the testbench of be84b58 (top); run 045 (tile) |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at d6ae4a7), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), and the tile through sign-off (run 039, SIGNOFF PASS
with the release bars, on a database that a clean build repeats exactly at
eight threads). The project's own checks in `make checks` each fail on a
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

Open (figures in `signoff/pending`, run records 040 to 045):

- Top sign-off. No whole top run exists on the present RTL and flow. The
  last one (run 040, without the ECO round) failed on antenna (60 nets),
  slack (func setup -0.625 ns on the `clk_cfg` divider's data paths, func
  recovery -0.455 ns into the cascade parity synchronizer, shift output
  hold -0.071 ns at `scan_out[3]`), electrical (98 slew misses) and clocks
  (421 ps of clock slew at the parity synchronizer, 2.76 ns of shift port
  skew at the divider). The fixes are in the RTL of d6ae4a7 (L2, L9, L10),
  the sign-off configuration (L11) and the flow (L12 to L14), not yet run
  to sign-off.
- The west end of the north band (L15). At the clock tree stage of run 044
  it gains 158 hold cells on the cascade inputs and 31 `clk_casc` buffers,
  and global routing overflowed there by 4,591 at the 0.2 layer reserve.
  The flow now routes it globally with no reserve, without the
  cascade-input diodes of L5 and without the global-route stage's timing
  and antenna repairs, all of which are left to the ECO round. Run 044's
  detailed routing then converged more slowly than run 038's (772
  violations after nine passes and 2 h 23 min at twelve threads) and was
  stopped with the session. A floorplan
  trial with the cascade SRAM 240 um further east made the cascade paths
  too long (clk_casc setup -2.94 ns at the clock tree stage). The corner's
  room is not fixed.
- The ECO round on the routed top has not run since its fixes (L14).
- Flat timing (`make check-flat`) on run 040: skew 1.114 ns (slow) and
  0.613 ns (fast) against 0.6 ns, func setup -0.827 ns and recovery
  -0.494 ns; insertion 3.426 ns passes. The strict antenna deck found 685
  items on 165 gates on the GDS built without the ECO round. The
  routed-floorplan check refused four stages of the cascade count
  synchronizer that did not abut (L4, fixed in the flow since).
- Hierarchical against flat timing at the tile pins (L3): up to 0.48 ns on
  run 040. The element inputs are explained by the single 0.8 ns input
  transition at which the tile's scalar views are written (run 041); the
  access inputs, `scan_in` in func mode and the outputs are not.
- The top's detailed routing takes about 3 h at eight threads (L8), and
  longer without the layer reserve (run 044).
- A shift-mode ECO round is left out of the flow for its routing time
  (`TOP_ECO_MODES`).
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
