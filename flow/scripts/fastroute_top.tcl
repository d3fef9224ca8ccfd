# ----------------------------------------------------------------------------
# fastroute_top.tcl : global routing layers and capacity of the top
# ----------------------------------------------------------------------------

# Sourced at the floorplan (FASTROUTE_TCL), so that the placer's
# routability estimate, global routing and the ECO round all use it. Every
# north-south net of the top runs in the spine, which needs the Metal2 and
# Metal3 tracks that the tile's reserves (0.65, 0.5, 0.15) would take: on
# the top of run 040 they overflowed by 12,106, and a flat 0.2 routed
# globally with no overflow and a quarter fewer violations after the
# detailed router's first pass than the kit's own 0.05 (run 043). Without
# this script the kit's platform script sets 0.05 and the configured
# ROUTING_LAYER_ADJUSTMENT is ignored (design review L8).

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $min_layer-$max_layer 0.2

set_routing_layers -signal $min_layer-$max_layer
