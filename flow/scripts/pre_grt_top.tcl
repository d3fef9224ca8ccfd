# ----------------------------------------------------------------------------
# pre_grt_top.tcl : hook ahead of the top's global routing
# ----------------------------------------------------------------------------

# Diodes at the tile boundaries, and beside the cascade inputs' cells where
# TOP_CASCADE_DIODES is 1
source [file join [file dirname [info script]] tile_antennas_top.tcl]

# Layer reserve of global routing, TOP_GRT_ADJUSTMENT (flow/covey_dbf/grt.mk).
# The placer keeps the floorplan's 0.2 (fastroute_top.tcl). One value sets
# every layer; pairs of layer and value set each layer named.
set adjustment $::env(TOP_GRT_ADJUSTMENT)
if { [llength $adjustment] == 1 } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
} else {
  foreach {layer value} $adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

# The stage's own timing repair put 112 buffers and 48 hold cells into the
# west end of the band and its incremental route then stopped on GRT-0232
# (run 044), so the routed top is repaired by the ECO round on sign-off's
# extraction alone
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The stage's antenna repair runs where TOP_GRT_ANTENNA_REPAIR is 1 (run
# 047); with 0 antennas are left to the ECO round
if { $::env(TOP_GRT_ANTENNA_REPAIR) != 1 } {
  set ::env(SKIP_ANTENNA_REPAIR) 1
}

# Legalization at the design's reach
source [file join [file dirname [info script]] legalize_reach.tcl]
