# ----------------------------------------------------------------------------
# macro_place_top.tcl : tiles, cascade SRAM and channel blockages
# ----------------------------------------------------------------------------

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc fix_macro { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) R0"
}

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set row      [[[lindex [$block getRows] 0] getSite] getHeight]
set site     [[[lindex [$block getRows] 0] getSite] getWidth]
set band     [expr { $::env(TOP_BAND_ROWS) * $row }]
set channel  [expr { 5 * $row }]

# A column of 40 sites (19.2 um) west of the tiles holds the element port
# buffers, which have no other place within reach of the west pins
set column   [expr { 40 * $site }]

# ============================================================================
# Tiles
# ============================================================================

# Tile 0 sits under the band and tile 3 on the south edge, all in R0, so
# that every copy has its ports at the same offset on the spine side
set tiles [macros_of dbf_tile]
if { [llength $tiles] != 4 } {
  utl::error FLW 904 "expected four dbf_tile instances, found [llength $tiles]"
}
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
set top [expr { [$core yMax] - $band }]
foreach tile $tiles {
  set y [expr { $top - $tile_height }]
  fix_macro $tile [expr { [$core xMin] + $column }] $y
  set top [expr { $y - $channel }]
}
if { $top + $channel < [$core yMin] } {
  utl::error FLW 905 "the tiles do not fit below the band"
}

# ============================================================================
# Cascade SRAM
# ============================================================================

# West end of the band, next to the cascade pins, with its pins facing
# south into the capture and read logic
set buffers [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if { [llength $buffers] != 1 } {
  utl::error FLW 906 "expected one cascade SRAM, found [llength $buffers]"
}
set buffer [lindex $buffers 0]
fix_macro $buffer [$core xMin] [expr { [$core yMax] - [[$buffer getMaster] getHeight] }]

# ============================================================================
# Blockages
# ============================================================================

# The channels stay free of cells, because the tile abstracts block every
# layer beside them and a cell there could only be wired along the channel
foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
  set low [$lower getBBox]
  set high [$upper getBBox]
  odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]
}

# The west column is open only beside each tile's element pins, 20 um
# beyond them each way, so that band logic does not spill down it
set column_box [list [$core xMin] [$core yMin] [expr { [$core xMin] + $column }] \
  [expr { [$core yMax] - $band }]]
set open_from [lindex $column_box 1]
foreach tile [lreverse $tiles] {
  set low  1e12
  set high -1e12
  foreach mterm [[$tile getMaster] getMTerms] {
    if { [string match elem_* [$mterm getName]] } {
      set low  [expr { min($low, [[$mterm getBBox] yMin]) }]
      set high [expr { max($high, [[$mterm getBBox] yMax]) }]
    }
  }
  set origin [lindex [$tile getLocation] 1]
  set window_low  [expr { $origin + $low - [ord::microns_to_dbu 20] }]
  set window_high [expr { $origin + $high + [ord::microns_to_dbu 20] }]
  odb::dbBlockage_create $block [lindex $column_box 0] $open_from [lindex $column_box 2] $window_low
  set open_from $window_high
}
odb::dbBlockage_create $block [lindex $column_box 0] $open_from [lindex $column_box 2] \
  [lindex $column_box 3]

# Two rows under the cascade SRAM stay free for pin access
set box [$buffer getBBox]
odb::dbBlockage_create $block [$box xMin] [expr { [$box yMin] - 2 * $row }] \
  [$box xMax] [$box yMin]
