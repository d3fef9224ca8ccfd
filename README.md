# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Routed top level (run 065, release 1.3, after its three ECO rounds): north band with the cascade SRAM at its west end, east spine and four tiles with their SRAMs](doc/images/covey_dbf_final.png)

![Routed tile (runs 061 to 065, one database): SRAMs along the north edge above the data path](doc/images/dbf_tile_final.png)

Release 1.3 (tag `v1.3`, notes in `doc/release_notes.rst`) is run 065:
one `make -k signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit 01b9dd6 into an empty build folder, without a stop (run record
065), with `signoff run --release` at both levels beside it. Both levels
are **signed off** there: whole runs SIGNOFF PASS (tile 29 passed, top 30
passed, DRC with the kit's extra rules and LVS among them) and release
runs SIGNOFF PASS (30 and 31 passed). Every one of the project's own
checks (`make -k checks`) passes in the same run: flat timing of the top
with the tiles' netlists (skew 0.532 ns against 0.6 ns), the gating,
recovery and removal report, the strict antenna deck (no item), the
hierarchical against flat comparison at every tile pin (within 0.050 ns),
`scan_en` in shift, reset, scan flush and the rest. Its top RTL is that
of commit 60f4895 and its tile RTL that of d6ae4a7. Release 1.2 (tag
`v1.2`) is run 060, on the RTL of d6ae4a7 at both levels; release 1.1
(tag `v1.1`) is run 058 and release 1.0 (tag `v1.0`) run 054. Figures in
the table below name their run.

**After 1.2.** Commits 4233fd3 to 60f4895 mend two beam-state defects of
the top's RTL (a `SEQ_LEN` write beside an apply left a wrong next state in
every shadow, and a tile restarting beside a switch could end in another
state than the running tiles; specification, Sections 6.3 and 7.2), and
commit e4a9b55 times `scan_en` in shift mode at both levels. Run 061 (run
record 061) built both levels on them from an empty build folder: the
tile's whole and release runs end in SIGNOFF PASS (29 and 30 passed), the
top's whole run failed slack (recovery -0.401 ns behind a reset tree of
weak buffers, setup -0.076 ns). Run 062 (run record 062) built the top
again with those buffers swapped in its ECO rounds and has no verdict:
its tile's GDS was written again, which no tile run had judged. Run 063
(run record 063) built the top again with a new clock tree clustering,
one more synchronizer stage for tile 1, a stand-in gate area at the tile
inputs in the ECO rounds and a third ECO round, and judged the tile's GDS
first: the tile's whole and release runs end in SIGNOFF PASS (29 and 30
passed), and the top's whole run ends in **SIGNOFF FAIL on setup alone**
(-0.080 ns at 3 endpoints of the top sum, func, slow; 29 items passed,
DRC, LVS and the tile levels among them), as does its release run (30
passed; failed: slack). Run 064 (run record 064) built the top again
with the top sum's scale copies placed beside their products (commit
b6e550f; run 063's miss ran from a copy that the placer had left 1,300 um
from its loads) and the forwarded clock's leaf choice of commits aa5046c
and df867d7, on the same tile GDS, which its tile runs judged again
(SIGNOFF PASS, 29 and 30 passed). The top's whole run ends in
**SIGNOFF PASS** (30 passed: DRC with the kit's extra rules, LVS, levels,
slack with setup +0.051 ns and hold +0.047 ns, gatesim, bench, coverage
and mutants among them), and so does its release run (31 passed).
Every own check passes on the same build: flat timing (skew 0.532 ns
against 0.6 ns), the boundary comparison, the strict antenna deck,
`scan_en`, reset, scan flush and the rest (`make -k checks`), and
`signoff/pending` holds no row. Run 064's build was made from a copy of
run 063's build folder; run 065 (release 1.3, above) then built the same
flow from a clean checkout into an empty build folder and gave the same
figures.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Sign-off figures come from whole `signoff` runs on
extracted parasitics. Run 054 built both levels from a clean checkout of
commit 5af7e10 into an empty build folder at the pinned thread counts
(eight flow threads, twelve for the top's detailed routing, six for each
sign-off run), in one `make -k signoff` (run record 054, the release).
Run 058 built both levels again from an empty build folder with the
near-limit antenna diodes and the views' hold slew (run record 058), and
run 060 with the views timed at the tile pins' own slews and the clock
trunk stages of commit cad1278 (run record 060). Up to
run 060 the RTL is that of d6ae4a7 and the testbench that of be84b58; run
061 is on the top RTL and testbench of 60f4895, and its tile's final
database is `c795ea2f...`, its top's `af6cddc8...`; runs 063 to 065
are on the same tile database (judged by each run's tile runs), and their
tops' are `30e4e722...`, `c66f887a...` and `09e8e726...`. Run 065 (run
record 065, release 1.3) built commit 01b9dd6 from a clean checkout into
an empty build folder in one `make -k signoff`, as run 054 did. The tile's final
database has the SHA-256 of runs 045 to 060 (`1fea5574...`); the top's is
`c9bf6e3e...` in runs 053 and 054, `8f681b77...` in runs 055 and 056 and
`e6b06d81...` in run 058 and `f2dc07da...` in run 060.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | run 054 (bench, both levels), 5af7e10 |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it; spread 0 | run 054 (bench), 5af7e10 |
| Cascade to beam latency at minimum alignment | at most 10 cycles, fixed | 9, or 10 with the falling-edge sampler and the edge in the second half of the period; the same at every link-up | run 054 (bench `+test=phase`, `+test=cascade`), 5af7e10 |
| Tile restart | at most 320 cycles | 301 (`TILE_RUN`), 305 from a `TILE_RESET` request | run 054 (bench `+test=restart`, `+test=stops` at seeds 1 to 3), 5af7e10; `doc/restart_results.rst` (run 054's bench logs at 5af7e10, with the gate-level repeat of sign-off's gatesim on the synthesized and final netlists) |
| Tile size | about 17,000 cells | 17,206 cells, buffers and ties aside | run 054, 5af7e10 |
| Top size | about 12,000 cells | 16,135 cells, buffers and ties aside, besides the four tiles | run 054, 5af7e10 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.248 ns, hold +0.106 ns, `scan_en` in shift +16.591 ns and +0.276 ns (release 1.2, run 054: +0.377 ns, +0.092 ns) | run 061, e4a9b55; setup and hold the same on the same database in runs 063 to 065 (release 1.3) |
| Top setup and hold, every mode and corner | no negative slack | setup +0.051 ns (func, slow), hold +0.047 ns (func, fast), recovery +1.616 ns (func, slow), `scan_en` in shift +12.976 ns and +0.662 ns (slow, `make check-scan-enable`) (run 063: setup -0.080 ns, missed; run 062: setup +0.064 ns, hold +0.073 ns, no verdict; run 061: recovery -0.401 ns, missed; release 1.2, run 060: setup +0.156 ns, hold +0.100 ns) | run 065 (release 1.3), 01b9dd6 |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | port skew 0.132 ns, mean latency 1.54 ns (slow) | run 054, 5af7e10 |
| Clock skew across `clk_sample`, the tile branches and `clk_cfg`, the divider left out | at most 0.6 ns | 0.532 ns (slow), 0.344 ns (fast) (run 063: 0.576 ns; run 062: 0.774 ns, missed; release 1.2, run 060: 0.508 ns; run 059: 0.672 ns, missed; run 054: 1.048 ns, missed, L2) | `make check-flat` in run 065 (release 1.3), 01b9dd6 |
| Clock insertion from `clk_sample` | at most 4.6 ns | 3.253 ns (slow) (run 063: 3.361 ns; run 062: 3.473 ns; run 060: 3.306 ns) | `make check-flat` in run 065 (release 1.3), 01b9dd6 |
| Flat timing across the tile boundaries | clean in func and shift at both corners | met: setup +0.051 ns (func, slow), hold +0.047 ns (func, fast) and +0.051 ns (shift, fast); recovery, removal and gating met (run 063: setup -0.080 ns, missed; runs 054 to 060 and 062: met) | `make check-flat` in run 065 (release 1.3), 01b9dd6 |
| Hierarchical against flat slack at the tile pins | within about 0.05 ns | met: 1,508 pins judged, each within 0.050 ns (worst 0.048 ns); reference offsets (not judged) up to 0.352 ns (func, slow) (run 063: 1,460 pins, offsets up to 0.177 ns; run 060: 1,459 pins; run 058: 0.255 ns, 474 pins over 0.05 ns; L3) | `make check-boundary` in run 065 (release 1.3), 01b9dd6 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 % (run 054), top 0.402 % (runs 064 and 065; run 060: 0.381 %; runs 055 to 058: 0.369 %) | runs 054 to 060, 064 and 065 |
| DRC and LVS | clean, no waiver | tile clean; top DRC (with the kit's extra rules) and LVS clean, the tiles judged by the tile's whole run on the same GDS | whole runs of runs 054 to 061 (057 aside) and 063 to 065 |
| Antenna | the kit's rules | sign-off's antenna check passes at both levels; the strict deck with no credit for late diodes finds no item (run 063: 0 items; run 062: 10 items on 2 gates; runs 058 and 060: 0 items) | run 065 (`make check-antenna`, release 1.3), 01b9dd6 |
| Outline | about 1.4:1, taller than wide, 53 % at start; at most 4,200,000 um2 (top) and 850,000 um2 (tile) | 1,708.8 x 2,457.0 um (4,198,522 um2, 1.44:1); tile 1,560 x 536.76 um (837,346 um2) | run 054, 5af7e10 |
| Channels between tiles | under 40 um | 18.9 um | `make check-final-top` in runs 054 and 055 |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 93 % and 100 % (runs 063 to 065; run 061: 90 %); tile 100 % and 95 % (runs 054 and 055) | runs 065, 054 and 055 |
| Coverage | 90 % of lines and branches | top 99.75 % and 98.03 % (runs 061 and 063 to 065); tile 100 % and 100 % (runs 054 and 055) | runs 065, 054 and 055 |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (top 60f4895 and tile d6ae4a7 in release
1.3), the reference model and the self-checking testbench with its twelve
runs, the cascade phase setting (design review C3), the stop-and-restart
runs (`doc/restart_results.rst`), and sign-off of both levels: in runs
054 (release 1.0), 056, 058 (release 1.1), 059 and 060 (release 1.2) on
the RTL of d6ae4a7, and in run 065 (release 1.3) on the top RTL of
60f4895, each from an empty build folder, the tile's and the top's whole
runs and release runs end in SIGNOFF PASS. At the pinned thread counts
run 065 repeated run 064's tile database, the top's final DEF and
netlist byte for byte and every figure that run 064's whole runs
recorded, though not the hash of the top's database file (run record
065, Section 2). The top's whole run passes every item:
DRC with the kit's extra rules, LVS with the tiles judged by the tile's
whole run on the same GDS, equivalence, gate-level simulation, bench,
coverage, mutants, antenna, clocks, slack, electrical, IR drop and the
goals. Flat timing of the top with the tiles' netlists meets setup, hold,
recovery, removal, gating and the skew target in func and shift at both
corners (run 065), so `check-flat` and the gating, recovery and removal
report pass, the strict antenna deck passes (L5), and the tile's views
agree with flat timing at every tile pin to within 0.050 ns (L3), so
`make -k checks` passes in full. The project's own checks in `make
checks` each fail on a bad input; `tests/` holds those cases and CI runs
them (the near-limit antenna reader in `tests/test_antenna_near.sh`);
their results are in run record 065 (Section 4). The hand-off (`make
handoff`, `doc/integration.rst`, Section 7) was written by run 065.

Two mutants of the top survive in runs 063 to 065 (23 and 30; mutant 9 of
earlier runs, `u_tile2.u_gain.scaled_q` never reset, was set aside by the
command's rule and redrawn) and one control mutant of the tile (109); the
rates are above their bars at both levels. Survivors 9 and 23 of release
1.2 were traced by reading and no port stimulus was found that tells them
apart from the design, and the command's prover did not decide them
(design review, Section 5). Survivor 30 has been
`u_control.g_tile[0].u_tile_ctrl.shadow_issued` never reset since the RTL
of 60f4895 (runs 061 to 065); no test can tell it apart, since
`tests/test_mutant_reset.sh` proves (SymbiYosys with ABC's PDR, in CI)
that the mutated `dbf_tile_ctrl` drives every output as the RTL does under
any inputs after a reset, from any start, and that a copy which also
skips the clear on restart does not. Tile survivor 109 (`u_delay.write_pointer`
never reset) was read, not proved: the read address counts from the write
pointer, so its start value only chooses which stale words the line
returns before the tile's term rejoins.

Margins of release 1.3 (run 065, the same as run 064), none of them a
miss: the top's worst setup slack is
+0.051 ns (tile 0's scale product, `u_sum.g_tile[0].scale_held[4]` to
`sc_i[22]`, func, slow), its worst hold +0.047 ns (`axi_rdata[25]`, func,
fast), and the flat skew has 0.068 ns to spare; the boundary comparison's
reference offsets, which it reports and does not judge, reach 0.352 ns
(func, slow; 0.177 ns in run 063). The scale copies are placed by a
script after global placement (`flow/scripts/place_scale_top.tcl`), which
stops when no instance matches their names.

Open in release 1.3 (none of them judged by a check):

- The flat skew has 0.068 ns of margin (0.532 ns against 0.6 ns in run
  065; 0.508 ns in run 060). Runs 058 and 059 show that a change of the tile's views moves both
  ends of the top's tree by about 0.07 ns through the timing-driven
  placement; run 059 missed the target (0.672 ns) before the trunk stages
  of commit cad1278 (run record 059).
- The tile's views assume the clock slew that the top delivers at the tile
  pin (`VIEWS_CLOCK_SLEW_<corner>`, read off run 059's top); a change of
  the top's clock trunks that moves it is caught by the boundary
  comparison, not by a limit in the views.
- Sign-off's port budgets at the top count from the mean clock arrival
  over the top's registers only, since the tiles' registers lie inside
  their views; counted over every register of the flat design, the same
  budgets would move by up to 0.352 ns (`clk_tile0`, func, slow, run 065;
  0.169 ns in run 060).
  The boundary comparison reports that offset and takes the same
  reference in both forms; flat timing, with its own mean, passes.
- The near-limit antenna step leaves clock nets out; in run 065 no pin was
  at 0.9 of the rule or above at the end of any of the three ECO rounds
  (run 058: one clock pin at 0.911, without a diode), and the strict deck
  passes.
- Every leaf of the beam registers drives eight loads, so the `clk_beam`
  port buffer hangs one clock stage above the earliest of them
  (specification, Section 8.1), and the beam outputs' setup budget takes
  that stage: flat timing gives them setup +2.627 ns (slow) and hold
  +0.198 ns (fast) in run 065.
- The cascade inputs carry four delay cells each, set by shift mode: the
  `clk_scan` chain ahead of the `clk_casc` multiplexer overshoots by 0.9 ns
  at the fast corner since the multiplexer moved to its pin (run 047).
  Not changed.
- The `clk_cfg` divider's scan hop into a leaf-clocked register needs 2.1
  to 2.5 ns of hold repair at the tree stage (L20). Not changed.
- The C3 sampler resolves the phase to half a period, so an edge that stays
  inside a guard band without crossing the decision point is not flagged
  (design review, Section 5).

An open item that a check judges stands in `signoff/pending` with its
figure and the run that gave it: none in runs 060, 064 and 065.

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit (`$PDK_ROOT`) and the sign-off command `signoff`, which is the
project's sign-off and which the project does not wrap or copy.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI checks: testbench, mutants and coverage at both levels, the tile through global placement with its checks, the floorplan check, the bad-input tests of the floorplan check, the `scan_en` timing check on the placed tile with its bad input (`tests/test_scan_enable_timing.sh`), the stop-and-restart results, the hand-off, the report excerpts, the boundary comparer, the view joiner (`tests/test_view_tables.sh`), the near-limit antenna reader (`tests/test_antenna_near.sh`), the scale copies' placement (`tests/test_place_scale.sh`), the proof that the top's mutant 30 changes no output (`tests/test_mutant_reset.sh`), and `signoff run --early` at both levels |
| `signoff run signoff/covey_dbf.toml --only lock,design,bench` | the testbench on the RTL |
| `make tile-gds tile-abstract` | the tile to GDS and its views, one Liberty view a corner whose setup and hold constraints are tables over the input slew (`flow/scripts/view_tables.py`) |
| `make top-gds top-abstract` | the top to GDS with the tiles merged, and its views |
| `make model-test` | the reference model's own test |
| `make -k checks` | the project's own checks on the outputs of the whole sign-off runs: reset four-state simulation on the RTL and the final netlists, flat timing with skew, insertion, gating, recovery and removal, hierarchical against flat slack at every tile pin (`check-boundary`, both forms' port budgets from the same reference registers), the report of those, scan flush, a setup and a hold check from `scan_en` at every SCE pin in shift mode (`check-scan-enable`), tile abstract pin sides, top global-route overflow, the strict antenna deck on the top's GDS, the routed floorplans with the synchronizer pairs, and the bad-input tests |
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs (the tile's beside the top's flow, the top's once the tile's has ended, since it judges the tiles by it; `SIGNOFF_JOBS` cores each, `SIGNOFF_FLAGS=--record` to record their figures), then the own checks (`CHECK_JOBS` at a time, the gating, recovery and removal report last) and the hand-off views in `build/handoff/`; the top's ECO rounds are `TOP_ECO_MODES="func func_2 func_3"` by default, each func round after the first on sign-off's extraction of the one before (`TOP_ECO_MODES=` leaves them out) |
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
| `doc/release_notes.rst` | releases 1.0 to 1.3: what was signed off and what stays open |
| `runs/runs.rst` | the table of flow runs and their records |
