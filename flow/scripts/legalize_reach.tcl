# ----------------------------------------------------------------------------
# legalize_reach.tcl : the design's reach for the flow's own legalization
# ----------------------------------------------------------------------------

# The clock tree and global-route stages legalize with a plain
# detailed_placement, whose default reach (500 sites, 100 rows) is too
# short for a repair buffer on a net over a tile: its nearest free row can
# be 1,600 sites away in the spine or the column (run 043 stopped so on
# DPL-0036 at global route, run 044's floorplan trial at the clock tree).
# Called without arguments, detailed_placement takes the design's reach
# (TOP_LEGALIZE_ARGS), since the flow keeps DETAIL_PLACEMENT_ARGS for its
# placement stage only.
if { [info commands ::dpl_stock_detailed_placement] == "" } {
  rename ::detailed_placement ::dpl_stock_detailed_placement
  proc ::detailed_placement { args } {
    if { [llength $args] == 0 && [info exists ::env(TOP_LEGALIZE_ARGS)] } {
      set args $::env(TOP_LEGALIZE_ARGS)
    }
    uplevel 1 [list ::dpl_stock_detailed_placement {*}$args]
  }
  utl::info FLW 943 "legalization takes TOP_LEGALIZE_ARGS"
}
