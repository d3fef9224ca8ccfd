# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 051, after its ECO round): north band with the cascade SRAM at its west end, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (run 050, the picture unchanged since run 038): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

Run 051 built both levels from a clean checkout into an empty build folder
with `make -k signoff` (commit ec6992b; the top's GDS stage again at e5149cb
after its ECO round stopped on a net name, run record 051) and judged them
with whole `signoff` runs. The tile is **signed off**: whole and release
runs SIGNOFF PASS, on a database that repeats runs 045 to 050 exactly. The
top is **not signed off**: its whole and release runs fail slack (func
setup -0.332 ns through a weak wire repeater, beam output hold -0.041 ns
fast, shift hold -0.016 ns fast), electrical (one chain cell's input slew)
and clocks (one clock pin's slew at the typical corner), design review L21.
The cascade read class of run 050 (L19) is gone: its capture registers now
sit beside the SRAM. Figures in the table below are from run 050 unless a
row names run 051; `signoff/pending` and run record 051 hold run 051's.
The RTL is frozen at commit d6ae4a7.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics. Run 050 built both levels from a clean checkout into
an empty build folder with `make -k signoff SIGNOFF_FLAGS=--record` at the
pinned thread counts (eight flow threads, twelve for the top's detailed
routing, six for each sign-off run), the tile's whole run ahead of the
top's; its stages come from commits d8b253a (synthesis to placement of the
top, the whole tile build), c91bc90 (the top's clock tree stage to detailed
routing) and 636f94d (the top's GDS stage, both whole runs, the project's
own checks and the hand-off), run record 050. The RTL is that of d6ae4a7
and the testbench that of be84b58. The tile's `signoff run --release` ran
on run 050's build (SIGNOFF PASS), as in run 049 on the same tile database
(SHA-256 `1fea5574...`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | run 050 (bench, both levels) |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it; spread 0 | run 050 (bench) |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | run 050 (bench `+test=phase`, `+test=cascade`) |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | run 050 (bench `+test=restart`, `+test=stops` at seeds 1 to 3); `doc/restart_results.rst` |
| Tile size | about 17,000 cells | 17,206 cells, buffers and ties aside | run 050 |
| Top size | about 12,000 cells | 16,135 cells, buffers and ties aside, besides the four tiles | run 050 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | run 050 (the same database as runs 045 and 049) |
| Top setup and hold, every mode and corner | no negative slack | func setup -0.137 ns on 11 endpoints (slow), cascade SRAM read data into `u_casc.word_cr` (design review L19); hold +0.021 ns; recovery, removal and gating met in func and shift at every corner (run 048: setup -0.359 ns through the rebuffer runs of L17) | run 050 |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | port skew 0.132 ns, mean latency 1.54 ns (slow) | run 050 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | 1.019 ns (slow), missed: from a reset synchronizer at 2.195 ns to the cascade SRAM's clock pin at 3.214 ns (L2, L19); 0.538 ns (fast) | `make check-flat` in run 050 |
| Clock insertion from `clk_sample` | at most 4.6 ns | 3.214 ns (slow) | `make check-flat` in run 050 |
| Flat timing across the tile boundaries | clean in func and shift at both corners | func setup -0.342 ns (slow), func hold -0.003 ns at the beam outputs (fast); shift met; recovery, removal and gating met | `make check-flat` in run 050 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | up to 0.445 ns (shift hold, slow, element inputs), 1,329 pin differences over 0.05 ns; at the element inputs 0.36 ns falls to 0.06 ns with views written at the delivered input slews (run 041) | `make check-boundary` in run 050; run 041 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.416 % | run 050 |
| DRC and LVS | clean, no waiver | tile clean; top DRC (with the kit's extra rules) and LVS clean, the tiles judged by the tile's whole run on the same GDS | run 050 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,457.0 um (4,198,522 um2, 1.44:1); tile 1,560 x 536.76 um (837,346 um2) | run 050 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check, run 050 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 100 %; tile 100 % and 95 % | run 050 |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.0 %; tile 100 % and 100 % | run 050 |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at d6ae4a7), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), and the tile through sign-off (run 050's whole and
release runs, SIGNOFF PASS, on a database that a build from an empty
folder repeats exactly at the pinned thread counts). At the top, run
050's whole run passes every item but slack: DRC with the kit's extra
rules, LVS with the tiles judged by the tile's whole run on the same GDS,
equivalence, gate-level simulation, bench, coverage, mutants, antenna,
electrical, clocks, IR drop and the goals. Hold, recovery, removal and
gating are met in func and shift at every corner. The rebuffer runs of the
clock tree stage (L17) are gone, the room of the band's west end (L15),
the detailed routing time (L8, 38 minutes in run 050) and the synchronizer
pairs of the routed floorplan (L4) are fixed. The project's own checks in
`make checks` each fail on a bad input; `tests/` holds those cases and CI
runs them. In run 050 these pass: the reset four-state simulation on the
RTL and on both final netlists, the scan flush through all 7 chains, the
tile abstract's pin sides, the top's global-route overflow, the routed
floorplans (17 synchronizer pairs) and the bad-input tests.

Three mutants of the top survive (9, 23 and 30) and one control mutant of
the tile (109); the rates are above their bars at both levels. The top's
three were traced by reading and no port stimulus was found that tells
them apart from the design, and the command's prover did not decide them
(design review, Section 5). Tile survivor 109 (`u_delay.write_pointer`
never reset) has not been traced.

Open (figures in `signoff/pending`, run records 048 to 050):

- Top slack (design review L19): func setup -0.137 ns on 11 endpoints at
  the slow corner, the cascade SRAM's read data into `u_casc.word_cr`
  through nine repeaters (1.23 ns). The placer put the 32 capture
  registers up to 1,400 um east of the SRAM's read data pins, beside the
  logic that they feed, which still has 5.2 ns to spare. The ECO round's
  sizing cannot recover the wire. Placing the capture registers beside the
  SRAM's pins, and a leaf beside the SRAM's clock pin, is for the next
  build; it was read on run 050's database and not built.
- Flat timing (`make check-flat`): func setup -0.342 ns (slow, the class of
  L19), func hold -0.003 ns at the beam outputs (fast; `clk_beam`'s port
  buffer stayed on a leaf 0.018 ns later than the earliest, which had no
  room, L18), skew 1.019 ns (slow) and 0.538 ns (fast) against 0.6 ns,
  from a reset synchronizer's second stage (2.195 ns) to the cascade SRAM's
  clock pin (3.214 ns). Insertion 3.214 ns passes; shift mode is met, and
  so are recovery, removal and gating in both modes. The gating, recovery
  and removal report (`doc/timing_checks.rst`, run 050) fails on that skew
  alone.
- Hierarchical against flat slack at the tile pins (L3): up to 0.445 ns on
  1,329 pins over 0.05 ns.
- Strict antenna deck: 6 items on 2 gates in run 050's GDS, the input of
  one hold cell on the `axi_wdata[25]` port net at a cumulative ratio of
  200.05 against 200 (sign-off's antenna check passes).
- The cascade inputs carry four delay cells each, set by shift mode: the
  `clk_scan` chain ahead of the `clk_casc` multiplexer overshoots by 0.9 ns
  at the fast corner since the multiplexer moved to its pin (run 047).
  Not changed.
- A shift-mode ECO round is left out of the flow for its routing time
  (`TOP_ECO_MODES`); shift hold is met by the func round and the clock tree
  stage's shift repair (run 050).
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).
- Release 1.0: the top's whole run of the `make -k signoff` from a clean
  checkout fails on slack, so no release tag is set. The top's `signoff
  run --release` on run 050's database had not ended when the session
  stopped: it had failed slack as the whole run did and passed every
  other item that it had reached, DRC with the release bars among them
  (run record 050, Section 8).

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
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs (the tile's beside the top's flow, the top's once the tile's has ended, since it judges the tiles by it; `SIGNOFF_JOBS` cores each, `SIGNOFF_FLAGS=--record` to record their figures), then the own checks (`CHECK_JOBS` at a time, the gating, recovery and removal report last) and the hand-off views in `build/handoff/`; `TOP_ECO_MODES=` leaves out the top's ECO round |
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
