# ----------------------------------------------------------------------------
# place_scale_top.tcl : the top sum's scale copies beside their products
# ----------------------------------------------------------------------------
#
# Sourced by scan_stitch_top.tcl after global placement, before the chains
# are stitched by location.
#
# Each tile's TILE_SCALE byte is copied into u_sum.g_tile[t].scale_held on
# clk_sample so that the long wire from the clk_cfg register block stays
# off the multiplier path (rtl/dbf_beam_sum.v). The placer, which is not
# timing-driven here, weighs the copy's one D net from the north band
# against its one Q net to the multiplier and can leave the copy in the
# band: in run 063 u_sum.g_tile[3].scale_held[7] lay at y 2276 um and its
# 26 loads at y 300 to 1000 um, and the Q net then crossed 1,300 um through
# three sg13g2_buf_16 stages (1.27 ns), the top's one setup miss (-0.080 ns,
# func, slow corner); tile 1's scale_held[1] lay in the band too (+0.053
# ns). Here each copy is moved to the median of its loads, and detailed
# placement legalizes it there.

# place_scale_moves BLOCK PATTERN: moves every instance whose name matches
# PATTERN to the median of the instances that its output net drives and
# returns the number moved. Stops when no instance matches, or when one
# has no output net or no load on it.
proc place_scale_moves { block pattern } {
  set moved 0
  set longest 0.0
  set dbu [$block getDefUnits]
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set out_net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set out_net [$iterm getNet]
      }
    }
    if { $out_net == "NULL" } {
      utl::error FLW 730 "[$inst getName] has no output net to place it by"
    }
    set xs {}
    set ys {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] == $inst || ![$iterm isInputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] == 0 } {
      utl::error FLW 731 "[$inst getName] drives no load on [$out_net getName]"
    }
    set middle [expr { [llength $xs] / 2 }]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set box [$inst getBBox]
    set x0 [expr { $x - ([$box xMax] - [$box xMin]) / 2 }]
    set y0 [expr { $y - ([$box yMax] - [$box yMin]) / 2 }]
    set distance [expr { (abs($x0 - [$box xMin]) + abs($y0 - [$box yMin])) / double($dbu) }]
    if { $distance > $longest } {
      set longest $distance
    }
    utl::info FLW 732 [format "%s moved %.1f um to the median of its %d loads" \
      [$inst getName] $distance [llength $xs]]
    $inst setLocation $x0 $y0
    incr moved
  }
  if { $moved == 0 } {
    utl::error FLW 733 "no instance matches $pattern"
  }
  utl::info FLW 734 [format "%d instances moved, the longest move %.1f um" $moved $longest]
  return $moved
}

if { ![info exists ::place_scale_no_run] } {
  place_scale_moves [ord::get_db_block] {u_sum.g_tile\\\[*\\\].scale_held\\\[*\\\]*}
}
