# ----------------------------------------------------------------------------
# pre_grt_top.tcl : hook ahead of the top's global routing
# ----------------------------------------------------------------------------

# Diodes at the tile boundaries
source [file join [file dirname [info script]] tile_antennas_top.tcl]

# No layer reserve in global routing. After the clock tree stage the west
# end of the band (the cascade ports, capture registers, their hold cells
# and clk_casc buffers, between tile 0 and the cascade SRAM) overflowed by
# 1,259 at the 0.2 of the floorplan and by 62 at 0.05, and routed with
# none at 0.0 (run 044). The placer keeps the floorplan's 0.2.
# The reserve is TOP_GRT_ADJUSTMENT of the configuration.
# One value sets every layer; pairs of layer and value set each layer named.
set adjustment $::env(TOP_GRT_ADJUSTMENT)
if { [llength $adjustment] == 1 } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
} else {
  foreach {layer value} $adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

# The stage's own timing repair put 112 buffers and 48 hold cells into that
# corner too, and its incremental route then stopped on GRT-0232 (run 044),
# so the routed top is repaired by the ECO round alone
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# Its antenna repair then put 65 diodes there and stopped the same way, so
# antennas too are left to the ECO round, which repairs them ahead of its
# timing repair
# (TOP_GRT_ANTENNA_REPAIR=1 runs it here).
if { $::env(TOP_GRT_ANTENNA_REPAIR) != 1 } {
  set ::env(SKIP_ANTENNA_REPAIR) 1
}

# Legalization at the design's reach
source [file join [file dirname [info script]] legalize_reach.tcl]
