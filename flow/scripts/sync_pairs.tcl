# ----------------------------------------------------------------------------
# sync_pairs.tcl : synchronizer stages abutted and fixed
# ----------------------------------------------------------------------------

# Design review L4: both stages of every synchronizer lie side by side in
# one row, on one leaf, with nothing on the net between them. The second
# stage goes into the site beside its first stage and both are made FIRM,
# so that legalization moves other cells around them. They are not kept
# from repair: hold buffers on a scan path into a first stage need the
# resizer (a kept cell stopped it with RSZ-3009), so after each repair the
# pairs are abutted again around the sizes it chose.

# The row whose origin holds an instance
proc sync_row_of { inst } {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  return "NULL"
}

# Whether a fixed cell other than those in skip lies in the row at y
# between x0 and x1
proc sync_fixed_between { fixed y x0 x1 skip } {
  foreach inst $fixed {
    if { $inst in $skip } {
      continue
    }
    set box [$inst getBBox]
    if { [$box yMin] == $y && [$box xMin] < $x1 && $x0 < [$box xMax] } {
      return 1
    }
  }
  return 0
}

# Synchronizer pairs of the block, as {first second} lists
proc sync_pairs { } {
  set block [ord::get_db_block]
  set pairs {}
  foreach first [$block getInsts] {
    set name [$first getName]
    if { ![string match *stage1* $name] || [[$first getMaster] findMTerm CLK] == "NULL" } {
      continue
    }
    set second [$block findInst [string map {stage1 stage2} $name]]
    if { $second == "NULL" } {
      utl::error FLW 967 "$name has no second stage"
    }
    lappend pairs [list $first $second]
  }
  return $pairs
}

# Places every second stage that is not beside its first (abutted, or up
# to 2 um apart in the same row) beside it and makes both FIRM. Returns the second stages that moved.
proc abut_sync_pairs { } {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock] } {
      lappend fixed $inst
    }
  }
  # The clock root cluster leaves four sites between the stages for an
  # upsize in place, as the routed-floorplan check allows
  set reach [ord::microns_to_dbu 2.0]
  set moved {}
  foreach pair [sync_pairs] {
    lassign $pair first second
    set a [$first getBBox]
    set b [$second getBBox]
    set west_gap [expr { [$a xMin] - [$b xMax] }]
    set east_gap [expr { [$b xMin] - [$a xMax] }]
    set abutting [expr { [$a yMin] == [$b yMin]
                         && ((0 <= $east_gap && $east_gap <= $reach) || (0 <= $west_gap && $west_gap <= $reach)) }]
    if { $abutting && ![sync_fixed_between $fixed [$b yMin] [$b xMin] [$b xMax] $pair]
         && ![sync_fixed_between $fixed [$a yMin] [$a xMin] [$a xMax] $pair] } {
      $first setPlacementStatus FIRM
      $second setPlacementStatus FIRM
      continue
    }
    set row [sync_row_of $first]
    if { $row == "NULL" } {
      utl::error FLW 968 "[$first getName] lies in no row"
    }
    set box [$row getBBox]
    lassign [$first getLocation] x y
    set first_width  [[$first getMaster] getWidth]
    set second_width [[$second getMaster] getWidth]
    set second_x ""
    foreach candidate [list [expr { $x + $first_width }] [expr { $x - $second_width }]] {
      if { $candidate >= [$box xMin] && $candidate + $second_width <= [$box xMax]
           && ![sync_fixed_between $fixed $y $candidate [expr { $candidate + $second_width }] $pair] } {
        set second_x $candidate
        break
      }
    }
    if { $second_x == "" } {
      utl::error FLW 969 "no free site beside [$first getName] in its row"
    }
    $second setPlacementStatus PLACED
    $second setOrient [$first getOrient]
    $second setLocation $second_x $y
    foreach inst $pair {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
    lappend moved $second
  }
  utl::info FLW 966 "[llength [sync_pairs]] synchronizers abutted and fixed, [llength $moved] second stages moved"
  return $moved
}

# Fixed cells outside the synchronizer pairs that a repair resized are
# released to legalization, which cannot move a fixed cell off its
# neighbour (run 040's ECO round stopped on DPL-0033 so)
proc release_resized_fixed { masters } {
  set in_pairs {}
  foreach pair [sync_pairs] {
    lappend in_pairs {*}$pair
  }
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "FIRM" && [dict exists $masters $name]
         && [dict get $masters $name] != [[$inst getMaster] getName] && $inst ni $in_pairs } {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::info FLW 985 "$released resized fixed cells released to legalization"
}
