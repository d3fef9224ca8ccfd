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
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# The stage's own timing repair put 112 buffers and 48 hold cells into that
# corner too, and its incremental route then stopped on GRT-0232 (run 044),
# so the routed top is repaired by the ECO round alone
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The global-route stage repairs the design on global-route parasitics and
# legalizes with a plain detailed_placement, whose default reach is too
# short for a repair buffer on a net over a tile: its nearest free row can
# be 1,600 sites away in the spine or the column (run 043 stopped so on
# DPL-0036). Called without arguments, detailed_placement takes the
# design's reach (TOP_LEGALIZE_ARGS) here, as the flow's own detailed
# placement step and the ECO round do. The flow keeps DETAIL_PLACEMENT_ARGS
# for its placement stage only.
if { [info commands ::dpl_stock_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [llength $args] == 0 && [info exists ::env(TOP_LEGALIZE_ARGS)] } {
      set args $::env(TOP_LEGALIZE_ARGS)
    }
    uplevel 1 [list ::dpl_stock_detailed_placement {*}$args]
  }
  utl::info FLW 943 "global-route legalization takes TOP_LEGALIZE_ARGS"
}
