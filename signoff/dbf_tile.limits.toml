# Covey-DBF tile partition: the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                         # ceiling on the tile's cells, twice the 17,000 estimated

[limits]
ir_drop_pct = 1.5                     # the tile's share of the 3 % per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: the tile's gated branch, functional and scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# Two SRAMs: the integer delay line and the beam states
[[goal]]
figure = "macro_area_um2"
min = 189000

# Outline at the specification's 53 % starting utilization (1,560 x 536.76 um)
[[goal]]
figure = "die_area_um2"
max = 850000
