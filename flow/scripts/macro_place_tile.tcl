# ----------------------------------------------------------------------------
# macro_place_tile.tcl : tile SRAM row along the north edge
# ----------------------------------------------------------------------------

proc find_macro { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc fix_macro { inst x y } {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) R0"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]

set states [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist]
set line   [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist]

set states_width  [[$states getMaster] getWidth]
set states_height [[$states getMaster] getHeight]
set line_width    [[$line getMaster] getWidth]
set line_height   [[$line getMaster] getHeight]

if { $states_width + $line_width > [$core dx] } {
  utl::error FLW 903 "the SRAM row is wider than the core"
}

# Beam states at the north-west corner, delay line at the north-east corner.
# R0 leaves the pins of both on their south edge, facing the logic.
fix_macro $states [$core xMin] [expr { [$core yMax] - $states_height }]
fix_macro $line [expr { [$core xMax] - $line_width }] [expr { [$core yMax] - $line_height }]
