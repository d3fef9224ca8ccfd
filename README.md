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
tiles merged, and its whole `signoff` run (run 033) still fails on the items
listed under Status. The RTL is frozen at commit 1dc812e.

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
| Top size | about 12,000 cells | TOP_SYNTH_CELLS cells besides the four tiles | run 033 |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.005 ns, hold +0.074 ns | run 031, 723aabb |
| Top setup and hold, every mode and corner | no negative slack | TOP_SLACK | run 033 |
| Tile clock skew and latency (tile alone) | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.172 ns, latency 1.54 ns | run 031 |
| Clock skew across `clk_sample` and all tile branches | at most 0.6 ns | FLAT_SKEW | `make check-flat`, run 033 |
| Clock insertion from `clk_sample` | at most 4.6 ns | FLAT_INSERTION | `make check-flat`, run 033 |
| Static IR drop | at most 1.5 % at each level | tile 0.098 %, top TOP_IR | runs 031, 033 |
| DRC and LVS | clean, no waiver | tile clean; top TOP_DRC | runs 031, 033 |
| Outline | about 1.4:1, taller than wide, 53 % at start | 1,708.8 x 2,419.2 um (1.42:1); tile 1,560 x 536.76 um at 54 % placed | runs 022, 007 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top TOP_MUTANTS; tile 100 % and 95 % | runs 031, 033 |
| Coverage | 90 % of lines and branches | top TOP_COVERAGE; tile 100 % and 100 % | runs 031, 033 |

## Status

Closed: the specification, the interface, the design review table, the
full-size RTL of both levels (frozen at 1dc812e), the reference model and
the self-checking testbench, the tile through sign-off, the top through
routing, GDS and its views with a hand-built clock tree, and the project's
own checks in `make checks`.

Open:

STATUS_OPEN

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
