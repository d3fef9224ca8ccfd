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

The design is **not signed off**. The tile is signed off: one whole
`signoff` run gave SIGNOFF PASS (run 031). The top is routed to GDS with the
tiles merged, and its whole `signoff` run (run 033) passes DRC, LVS, gate-level
simulation, equivalence, IR drop, coverage and mutants, and still fails on
the slack, clock and electrical items listed under Status. The RTL is frozen at commit 1dc812e.

## Targets and results

The specification's targets are compared with the measured results in the
following table. Figures of run 031 (tile) and run 033 (top) come from whole
`signoff` runs on extracted parasitics, the top timed on the tile's Liberty
views.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | testbench `+test=workload`, 1dc812e |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | testbench, 1dc812e |
| Cascade to beam latency at minimum alignment | at most 10 cycles | 9 | testbench, 1dc812e |
| Tile restart | at most 320 cycles | 301 | testbench `+test=restart`, 1dc812e |
| Tile size | about 17,000 cells | 17,206 logic cells and 1,278 registers | run 031 |
| Top size | about 12,000 cells | 17,020 cells (15,845 logic cells and 1,982 registers) besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.005 ns, hold +0.074 ns | run 031, 723aabb |
| Top setup and hold, every mode and corner | no negative slack | setup -0.26 ns, hold -0.09 ns (func); setup -0.39 ns, hold -0.34 ns (shift) | run 033, 5ab3bfb |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.172 ns, latency 1.54 ns | run 031 |
| Clock skew across `clk_sample` and all tile branches | at most 0.6 ns | 4.16 ns, missed (the `clk_cfg` divider at the root) | `make check-flat`, run 033, 5ab3bfb |
| Clock insertion from `clk_sample` | at most 4.6 ns | 4.46 ns | `make check-flat`, run 033, 5ab3bfb |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top 0.75 % | runs 031, 033 |
| DRC and LVS | clean, no waiver | tile clean; top DRC and LVS clean (tiles merged) | runs 031, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start | 1,708.8 x 2,419.2 um (1.42:1); tile 1,560 x 536.76 um at 54 % placed | runs 022, 007 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 90 % and 95 %; tile 100 % and 95 % | runs 031, 033 |
| Coverage | 90 % of lines and branches | top 99.5 % and 97.2 %; tile 100 % and 100 % | runs 031, 033 |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at 1dc812e), the reference model and
the self-checking testbench, the tile through sign-off, the top through
routing, GDS and its views with a hand-built clock tree, and the project's
own checks in `make checks`.

Open:

- Top timing (run 033): func setup -0.26 ns on 26 endpoints through the
  band, func hold -0.09 ns at tile 0's scan output, and shift-mode misses of
  up to -0.39 ns (setup of `rst_n` into tile 1), -0.19 ns (recovery) and
  -0.34 ns (hold). The shift-mode repair after the tree needs a margin over
  the extraction, as the func repair has.
- Top electrical (run 033): three antenna diodes from the router's repair at
  2.62 ns slew against 2.507 ns, and no port buffer on `scan_in[5]`.
- Top clocks (run 033): shift-mode port skew of 1.69 ns at the
  synchronizers that end the tile scan chains, whose clock chains overshoot
  in shift mode.
- Flat timing across both levels (`make check-flat`, run 033): func setup
  -0.90 ns, shift setup -2.37 ns, hold -0.04 ns (func) and -0.42 ns
  (shift), and skew 4.16 ns against 0.6 ns. The `clk_cfg` divider is
  clocked at the root ahead of the balanced registers, so that `clk_cfg`
  reaches its registers with them, and it sets the skew figure.
- The strict antenna deck (`make check-antenna`), which the sign-off's own
  antenna check does not replace at the tile boundaries, found 38 items on
  8 gates in the top's GDS of run 033 (8 items on 2 gates in run 032).
- The routed top's floorplan check (`make check-final-top`) refuses a hold
  buffer between the stages of the cascade count synchronizer.
- The cascade's phase decision point (design review case C3), stated in the
  specification, Section 5.4.
- The tile's setup margin at the slow corner is 0.005 ns.

Each open item that a check judges stands in `signoff/pending` with its
figure.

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
| `make -k checks` | the project's own checks on the outputs of the whole sign-off runs: reset four-state simulation on the RTL and the final netlists, flat timing with skew and insertion, scan flush, tile abstract pin sides, top global-route overflow, the strict antenna deck on the top's GDS, the routed floorplans, and the bad-input tests |
| `make -k signoff` | both levels from a clean checkout to GDS, their whole `signoff` runs, the own checks and the hand-off views in `build/handoff/` |
| `make tile-picture top-picture` | the layout pictures in `doc/images/` |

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
| `runs/runs.rst` | the table of flow runs and their records |
