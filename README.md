# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 052, after its ECO round): north band with the cascade SRAM at its west end, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (run 050, the picture unchanged since run 038; run 052's tile database is the same): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

Run 052 built both levels from a clean checkout into an empty build folder
on a new machine (`make -k -j2 signoff-tile top-route` at commit a78b998,
then the top's GDS stage at 7188142, whose inputs before it are unchanged
in content; run record 052) and judged them with whole `signoff` runs and
`signoff run --release` (the top's release run: SIGNOFF FAIL on the same items). The tile is **signed off**: whole and release runs
SIGNOFF PASS, on a database that repeats runs 045 to 051 exactly. The top
is **not signed off**: its whole run ends in SIGNOFF FAIL, on a pending row
for clocks that no longer fails (the item itself passes and the row is now
gone), with slack and electrical open: func setup -0.151 ns on 6 endpoints
at the slow corner, and one net's slew (2.919 ns against 2.507 ns) at a
repeater that the ECO round placed at the driving tile's centre, design
review L21. Every hold item passes, the beam outputs (L18) and shift mode
included; every other item passes, DRC and LVS among them. Figures in the
table below are from run 052 unless a row names another run. The RTL is
frozen at commit d6ae4a7.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics. Run 052 built both levels from a clean checkout into
an empty build folder at the pinned thread counts (eight flow threads,
twelve for the top's detailed routing, six for each sign-off run): every
stage at commit a78b998 but the top's GDS stage, which holds its ECO round,
at 7188142 (run record 052). The RTL is that of d6ae4a7 and the testbench
that of be84b58. The tile's final database has the SHA-256 of runs 045 to
051 (`1fea5574...`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | run 052 (bench, both levels) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it; spread 0 | run 052 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | run 052 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | run 052 (bench `+test=restart`, `+test=stops` at seeds 1 to 3); `doc/restart_results.rst` (logs read at commit 55e091f) |
| Tile size | about 17,000 cells | 17,206 cells, buffers and ties aside | run 050 (run 052's tile database is the same) |
| Top size | about 12,000 cells | 16,135 cells, buffers and ties aside, besides the four tiles | run 052 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | run 052 (the same database as runs 045 to 051) |
| Top setup and hold, every mode and corner | no negative slack | func setup -0.151 ns on 6 endpoints (slow), `u_sum.g_tile[1].scale_held[5]` into `u_sum.g_tile[1].sc_i[15]` (design review L21); hold +0.019 ns (shift, fast), beam output hold +0.078 ns (fast); recovery, removal and gating met in func and shift at every corner (run 051: setup -0.332 ns, beam output hold -0.041 ns) | run 052 |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | port skew 0.132 ns, mean latency 1.54 ns (slow) | run 050 (run 052's tile database is the same) |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | 1.049 ns (slow), missed (L2); 0.575 ns (fast) | `make check-flat` in run 052 |
| Clock insertion from `clk_sample` | at most 4.6 ns | 3.375 ns (slow) | `make check-flat` in run 052 |
| Flat timing across the tile boundaries | clean in func and shift at both corners | func setup -0.423 ns (slow, the class of L21); shift-mode removal of `rst_n` -0.055 ns (slow) and -0.101 ns (fast); func hold met, the beam outputs at +0.044 ns (fast); recovery and gating met | `make check-flat` in run 052 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | up to 0.474 ns (shift hold, slow, element inputs), 1,250 pin differences over 0.05 ns; at the element inputs 0.36 ns falls to 0.06 ns with views written at the delivered input slews (run 041) | `make check-boundary` in run 052; run 041 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.388 % | run 052 |
| DRC and LVS | clean, no waiver | tile clean; top DRC (with the kit's extra rules) and LVS clean, the tiles judged by the tile's whole run on the same GDS | run 052 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,457.0 um (4,198,522 um2, 1.44:1); tile 1,560 x 536.76 um (837,346 um2) | run 052 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check, run 050 (the same floorplan in run 052) |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 100 %; tile 100 % and 95 % | run 052 |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.0 %; tile 100 % and 100 % | run 052 |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at d6ae4a7), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), and the tile through sign-off (run 052's whole and
release runs, SIGNOFF PASS, on a database that a build from an empty folder
repeats exactly at the pinned thread counts). At the top, run 052's whole
run passes every item but slack and electrical (and the stale clocks row,
removed since): DRC with the kit's extra rules, LVS with the tiles judged
by the tile's whole run on the same GDS, equivalence, gate-level
simulation, bench, coverage, mutants, antenna, clocks (the two registers on
branches of the tree now on leaves, clock slew 120 ps at most), IR drop
and the goals. Every hold item passes in func and shift at every corner,
the beam outputs (L18) and the shift-mode register inputs of run 051
included, and so do recovery, removal and gating. The project's own checks
in `make checks` each fail on a bad input; `tests/` holds those cases and
CI runs them; their results for run 052 are in run record 052.

Three mutants of the top survive (9, 23 and 30) and one control mutant of
the tile (109); the rates are above their bars at both levels. The top's
three were traced by reading and no port stimulus was found that tells
them apart from the design, and the command's prover did not decide them
(design review, Section 5). Tile survivor 109 (`u_delay.write_pointer`
never reset) has not been traced.

Open (figures in `signoff/pending`, run records 051 and 052):

- Top slack (design review L21): func setup -0.151 ns on 6 endpoints at
  the slow corner, a register driving 235 fF and a `sg13g2_xnor2_1`
  driving 83 fF over 276 um on one path of the tile-1 scale in `u_sum`.
  The ECO round read the path at +0.204 ns: it times the nets that it
  makes on wire-load models (`EST-0027` in its log) and the nets that it
  routes again on their old routing. A second func round on the extraction
  of the first is in the flow as an option (`TOP_ECO_MODES="func func_2"`)
  and was not run to sign-off: the first round alone took 57 minutes.
- Top electrical (L21): `tile_rdata[11]` at 2.919 ns of slew against
  2.507 ns, at a repeater chain's head buffer that the round placed at the
  driving tile's centre, 780 um from its pin. The flow takes the pin's
  place since commit 7196256; that change was checked in a scratch session
  and has not been built.
- Flat timing (`make check-flat`): func setup -0.423 ns (slow, the class
  of L21), shift-mode removal of `rst_n` -0.055 ns (slow) and -0.101 ns
  (fast), which the whole run meets; skew 1.049 ns (slow) and 0.575 ns
  (fast) against 0.6 ns (L2). Func hold is met, the beam outputs at
  +0.044 ns (fast). The gating, recovery and removal report
  (`doc/timing_checks.rst`, run 052) fails on the removal and the skew.
- Hierarchical against flat slack at the tile pins (L3): up to 0.474 ns on
  1,250 pins over 0.05 ns.
- The cascade inputs carry four delay cells each, set by shift mode: the
  `clk_scan` chain ahead of the `clk_casc` multiplexer overshoots by 0.9 ns
  at the fast corner since the multiplexer moved to its pin (run 047).
  Not changed.
- The `clk_cfg` divider's scan hop into a leaf-clocked register needs 2.1
  to 2.5 ns of hold repair at the tree stage (L20). Not changed.
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).
- Release 1.0: the top's whole run fails, so no release tag is set. In run
  052, `signoff run --release` gave SIGNOFF PASS for the tile and SIGNOFF
  FAIL for the top (slack, electrical and the stale clocks row, with the
  whole run's figures; DRC passed with the release bars).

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
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs (the tile's beside the top's flow, the top's once the tile's has ended, since it judges the tiles by it; `SIGNOFF_JOBS` cores each, `SIGNOFF_FLAGS=--record` to record their figures), then the own checks (`CHECK_JOBS` at a time, the gating, recovery and removal report last) and the hand-off views in `build/handoff/`; `TOP_ECO_MODES=` leaves out the top's ECO round, `TOP_ECO_MODES="func func_2"` adds a second func round on the extraction of the first (not run to sign-off yet) |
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
