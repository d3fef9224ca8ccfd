# Covey-DBF top level: the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 24000                         # ceiling on the top's own cells, twice the 12,000 estimated

[limits]
ir_drop_pct = 1.5                     # the top's share of the 3 % per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.4                    # crossings and asynchronous inputs, one sample period

# Clocks: scan shift first, then the divided configuration clock, then every
# other functional clock (sample, tile branches, cascade, forwarded beam clock)
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg*"]                  # divided clock and its forwarded copy
modes = ["func"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# Port budgets by interface
[[timing.port]]
name = ["elem_*"]
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["casc_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
against = "pin"                       # after the forwarded cascade clock at its pin

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput, fixed latency and restart, from the testbench's FIGURE lines
[[goal]]
figure = "bench_beam_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_element_latency_cycles"
max = 20

[[goal]]
figure = "element_latency_spread"
value = "bench_max_element_latency_cycles - bench_min_element_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_cascade_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_restart_cycles"
max = 320

# Nine SRAMs: four tiles of two, and the cascade buffer
[[goal]]
figure = "macro_area_um2"
min = 850000

# Outline at the specification's 53 % starting utilization: four tiles at
# 53 %, three channels, the north band and the east spine (1,708.8 x 2,419.2 um)
[[goal]]
figure = "die_area_um2"
max = 4200000
