# ----------------------------------------------------------------------------
# blockages_tile.tcl : keep-outs around the tile SRAM row
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Two rows under each SRAM stay free for pin access on Metal2
set halo [expr { 2 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
}}} $macros]

foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [expr { [$box yMin] - $halo }] \
    [$box xMax] [$box yMin]
}

# The gap between the two SRAMs is too narrow for logic and would only
# crowd the pins at their inner corners
set west [[lindex $macros 0] getBBox]
set east [[lindex $macros 1] getBBox]
set gap_bottom [expr { min([$west yMin], [$east yMin]) - $halo }]
odb::dbBlockage_create $block [$west xMax] $gap_bottom [$east xMin] [$core yMax]
