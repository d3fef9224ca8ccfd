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

The design is **not signed off**. The tile's timing ECO on sign-off's own
extraction (run 034) passed every check of a whole run but the record of
its changed figures, with 0.377 ns of setup margin. Its whole run on the RTL
of commit 9a69bd2 (run 037) fails gate-level simulation in one run from one
random start. The top was last judged by a whole
`signoff` run in run 033, before this session's RTL and flow changes, and
the top run on the new RTL and flow (run 036) was stopped in detailed
routing before the last commit. The RTL is frozen at commit 9a69bd2, which added the
cascade phase setting of design review case C3 to the freeze of 1dc812e.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics: run 034 for the tile (the ECO database; run 037, the
same database judged on the RTL of 9a69bd2, passed slack, clocks, DRC-free
routing, LVS, coverage and mutants and was still running its DRC deck at the
last commit) and run 033 for the top, whose RTL and flow predate this
session. The top figures therefore do not describe the present design.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | testbench `+test=workload`, 9a69bd2 |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | testbench, 9a69bd2 |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | testbench `+test=phase`, `+test=cascade`, 9a69bd2 |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | testbench `+test=restart` and `+test=stops`, 9a69bd2 |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 034 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.377 ns, hold +0.092 ns | run 034 (slack also passed in run 037, 9a69bd2) |
| Top setup and hold, every mode and corner | no negative slack | setup -0.26 ns, hold -0.09 ns (func); setup -0.39 ns, hold -0.34 ns (shift) | run 033, 5ab3bfb |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.173 ns, latency 1.54 ns | run 034 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | 2.47 ns (slow), 0.83 ns (fast), missed | `make check-flat` on run 033 |
| Clock insertion from `clk_sample` | at most 4.6 ns | 4.46 ns | `make check-flat` on run 033 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.75 % | runs 034, 033 |
| DRC and LVS | clean, no waiver | tile clean; top DRC and LVS clean (tiles merged) | runs 034, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,419.2 um (4,133,929 um2, 1.42:1); tile 1,560 x 536.76 um (837,346 um2) | runs 022, 007 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 95 %; tile 96.7 % and 95 % | `signoff --only bench,coverage,mutants`, 9a69bd2; run 037 (tile) |
| Coverage | 90 % of lines and branches | top 99.7 % and 98.2 %; tile 100 % and 100 % | `signoff --only bench,coverage,mutants`, 9a69bd2; run 037 (tile) |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at 9a69bd2), the reference model and
the self-checking testbench with its twelve runs, the cascade phase setting
(design review C3), the tile through sign-off with a timing ECO on
sign-off's own extraction, and the project's own checks in `make checks`,
each seen to fail on a bad input.

Changed in the flow and not yet judged by a whole top sign-off run (run 036
was stopped in detailed routing):

- the tile's views are timed on sign-off's extraction with the derates
  folded in and a 0.8 ns input slew limit (design review L3);
- `rst_n` is a test-port input in shift mode, with recovery and removal
  checked (L1);
- synchronizer stages abutted, on one leaf, with the net between them kept
  from repair (L4); reset synchronizer clock chains of 13 stages in place of
  24; a chain on the `clk_cfg` test input for shift mode; the cascade SRAM's
  read clock on the register tree (L2);
- diodes at every tile input but the short element nets (L5);
- a timing ECO on the routed top in func and shift mode, on sign-off's
  extraction, and `scan_in` port buffers.

Open:

- Top sign-off on the present RTL and flow: not run. The last whole top run
  (run 033, commit 5ab3bfb) failed slack, clocks and electrical, with the
  figures in the table above and in `signoff/pending`.
- Flat timing (`make check-flat`) by the new measure, on run 033: skew
  2.47 ns at the slow corner (cascade SRAM read clock at 1.99 ns, tile reset
  synchronizers at 4.46 ns), recovery -0.90 ns into tile 1, removal
  -0.045 ns in shift mode at the fast corner with the new `rst_n`
  constraint. The run-036 changes address each of these and are not yet
  measured.
- Hierarchical against flat timing at the tile boundary (L3): on run 033's
  top with the new views, the reset into tile 0 reads -0.034 ns
  hierarchically and -0.074 ns flat. The other boundary paths were not
  compared one by one, and paths from the ports differ by the reference
  arrival that each session takes for the port budgets.
- The strict antenna deck (L5): 38 items on 8 gates in run 033; the
  delay cells on the cascade inputs are not covered by the present diodes.
- Gate-level simulation (run 037, the tile's whole sign-off run on the RTL
  of 9a69bd2): `+test=axi` from random start seed 3 reads `CASC_STATUS` as
  0x00000008 (PHASE set) right after reset, where 0 is expected, on both
  netlists. The cause is not yet established (see `signoff/pending`); the
  top's gate-level runs share the bench and the RTL.
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).

Each open item that a check judges stands in `signoff/pending` with its
figure and the run that gave it.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit (`$PDK_ROOT`) and the sign-off command `signoff`, which is the
project's sign-off and which the project does not wrap or copy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: testbench, mutants and coverage at both levels, the tile through global placement with its checks, the floorplan check and its bad-input test, `signoff run --early` at both levels |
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
