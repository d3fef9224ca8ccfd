# Covey-DBF

Covey-DBF is the 16-element receive beamformer of a satcom panel ASIC in IHP
SG13G2. It takes 16 antenna elements as 8-bit I/Q at one sample per 135 MHz
cycle, rotates each element by a complex weight, delays each group of four by
whole and fractional samples, adds the partial beam passed in from the
upstream chip and sends the sum downstream as 16-bit I/Q. The top level
`covey_dbf` holds four copies of the hardened tile partition `dbf_tile`, nine
SRAMs in all, the cascade alignment buffer, the beam-state sequencer, an
AXI4-Lite slave and the clock and reset controller.

![Top level after placement (run 028): north band, east spine and four tiles](doc/images/covey_dbf_place.png)

The design is **not signed off**. The tile is routed to GDS, and every
`signoff` check passes on it (run 027, judged in three runs side by side, DRC
and LVS among them), though not yet in one whole run.
The top is placed on the routed tile's views, and its clock tree, routing,
GDS and whole `signoff` run are still open (see Status).

## Targets and results

The specification's targets are compared with the measured results in the
following table. Timing figures before routing rest on estimated parasitics
and on the tile's abstract views, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Beam throughput | 1 sample per cycle | 1.0 | testbench `+test=workload`, 1dc812e |
| Element to beam latency at zero delay | at most 20 cycles, fixed | 17 in every run that measures it | testbench, 1dc812e |
| Cascade to beam latency at minimum alignment | at most 10 cycles | 9 | testbench, 1dc812e |
| Tile restart | at most 320 cycles | 301 | testbench `+test=restart`, 1dc812e |
| Tile size | about 17,000 cells | 17,221 cells and 851 buffers at `FIR_TAPS` = 4 | run 001 |
| Top size | about 12,000 cells | 15,050 cells and 945 buffers, besides the four tiles and the SRAM | run 028 synthesis |
| Tile setup and hold, every mode and corner | no negative slack | setup +0.005 ns, hold +0.074 ns (extracted) | run 027 (`signoff`), 9a190bf |
| Top setup and hold | no negative slack | setup -0.10 ns, hold -0.01 ns at placement (estimate, tile views) | run 028 |
| Tile clock skew and latency | within the 0.6 ns and 4.6 ns of the whole tree | skew 0.157 ns, latency 1.55 ns (tile alone) | run 023 |
| Clock skew across `clk_sample` and all tile branches | at most 0.6 ns | not measured, no top clock tree | |
| Clock insertion from `clk_sample` | at most 4.6 ns | not met in the only top tree tried (6.7 ns of delay buffers) | run 014 |
| Static IR drop, tile | at most 1.5 % | 0.098 % (1.18 mV) | run 027 |
| Static IR drop, top | at most 1.5 % | not measured | |
| DRC and LVS, tile | clean, no waiver | clean, main and extra rules | run 027 |
| Outline | about 1.4:1, taller than wide, 53 % at start | 1,708.8 x 2,419.2 um (1.42:1); tile 1,560 x 536.76 um at 54 % placed | runs 022, 007 |
| Channels between tiles | under 40 um | 18.9 um | floorplan check |
| Mutants caught | 85 % of 30, 70 % of 20 in control | top 29 of 30 and 19 of 20; tile 30 of 30 and 19 of 20 | `signoff --only mutants`, 1ea434f |
| Coverage | 90 % of lines and branches | top 99.5 % and 97.2 %; tile 100 % | `signoff --only coverage`, 1ea434f |

## Status

Closed: the specification (`doc/spec.rst`), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`),
the full-size RTL of both levels, the reference model and the self-checking
testbench (eight runs, passing under `signoff` at both levels with mutants
and coverage), placement of both levels within 5 % of the period, and the
tile through routing, GDS and its views.

Open:

- The top's clock tree. In run 014 the tree builder copied a tile clock gate
  and balanced the tile branches with 6.7 ns of delay buffers, over the
  4.6 ns insertion limit. The gates are now held in place, which leaves
  -2.45 ns on a tile reset path, and the `clk_cfg` branch, which starts
  after the divider, must be balanced with the tile branches by hand.
- The top's routing, GDS, whole `signoff` run, and the project's flat timing,
  skew and insertion figures (`make checks`), which need the routed top.
- One whole `signoff` run of the tile on the committed files. Run 027 judged
  it in three runs side by side and every check run passed, but a single
  whole run, which SIGNOFF PASS needs, has not been made, and the setup margin
  at the slow corner is only 0.005 ns.
- The cascade's phase decision point (design review case C3), stated in the
  specification, Section 5.4.

Each open item that a check would judge stands in `signoff/pending` with its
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
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-route`, `make tile-gds`, `make tile-abstract` | the tile through routing, GDS and its views |
| `make model-test` | the reference model's own test |
| `make checks` | the project's own checks on the netlists of the whole sign-off runs: reset four-state simulation, flat timing, scan flush, and their bad-input tests |
| `make signoff` | both levels' whole `signoff` runs and the own checks; it stops at `top-gds` until the top is routed |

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
