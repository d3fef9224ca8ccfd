# ----------------------------------------------------------------------------
# grt.mk : settings of the top's global-routing stage (pre_grt_top.tcl)
# ----------------------------------------------------------------------------

# Layer reserve of global routing: one value for every layer, or pairs of
# layer and value. With the band's 63 rows and the clk_casc multiplexer at
# its pin, the clock tree stage's database routes globally with no overflow
# at 0.2 and at 0.1, and overflows through all 30 extra iterations at a
# flat 0.3 and at Metal2 0.45, Metal3 0.35 and 0.2 above (run 047). Run 044,
# on the 53-row band, overflowed at any reserve above none.
TOP_GRT_SETTINGS := TOP_GRT_ADJUSTMENT=0.2

# Antenna repair in the stage (1), or left to the ECO round (0). At 0.2 the
# stage's repair placed 33 diodes and 50 jumpers and ended with no
# violation and no overflow (run 047), so detailed routing starts with them
# and the ECO round repairs only what the final wires add.
TOP_GRT_SETTINGS += TOP_GRT_ANTENNA_REPAIR=1

# Diodes beside the delay cells, buffers and registers on the cascade
# inputs whose input nets span 50 um or more (design review L5). With the
# multiplexer at its pin those nets are short: 24 diodes, no overflow at 0.2
# (run 047); on run 044's band they added about 500 overflows.
TOP_GRT_SETTINGS += TOP_CASCADE_DIODES=1
