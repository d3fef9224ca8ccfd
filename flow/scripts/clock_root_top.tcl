# ----------------------------------------------------------------------------
# clock_root_top.tcl : clock root cluster placed beside the clk_sample pin
# ----------------------------------------------------------------------------
#
# Sourced before global placement (PRE_GLOBAL_PLACE_SKIP_IO_TCL). The
# floorplan puts the clock root, the four tile clock gates, the clk_cfg
# divider and the reset synchronizers of clk_sample and the tiles in the
# spine beside the clk_sample pin (Floorplan, Clocks and Power, Section 7.1
# and 8). Left to the placer, they went to the east end of the band. They
# are packed here from the east edge of the core westwards, in the rows
# nearest the pin, and made FIRM, which the placer and the tree builder
# leave alone.

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Cells of the cluster, nearest the pin first. A pattern must match the
# number of instances given with it.
set cluster {
  u_clock.u_sample_mux.u_mux            1
  u_clock.u_gate_tile*.u_gate           4
  u_clock.cfg_divider*                  1
  u_clock.u_cfg_gate.u_buf              1
  u_clock.u_cfg_mux.u_mux               1
  u_reset.u_sync_sample.stage?$_DFF_PN0_ 2
  u_reset.u_sync_tile?.stage?$_DFF_PN0_  8
}

# The spine's free width from the east edge of the core, in microns
set spine_um 110.4

# ============================================================================
# Pin and rows
# ============================================================================

set pin [$block findBTerm clk_sample]
if { $pin == "NULL" } {
  utl::error FLW 960 "no clk_sample port"
}
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_y   [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

set east [$core xMax]
set west [expr { $east - [ord::microns_to_dbu $spine_um] }]

# Rows that cross the spine, nearest the pin first
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] < $east } {
    continue
  }
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend rows [list [expr { abs($centre - $pin_y) }] $row]
}
set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
if { [llength $rows] == 0 } {
  utl::error FLW 961 "no rows in the spine"
}

# Placed instances (taps, macros) whose outline crosses a row
proc row_obstacles { block row } {
  set box [$row getBBox]
  set found {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set ib [$inst getBBox]
    if { [$ib yMax] <= [$box yMin] || [$ib yMin] >= [$box yMax] } {
      continue
    }
    lappend found [list [$ib xMin] [$ib xMax]]
  }
  return $found
}

# ============================================================================
# Instances
# ============================================================================

set members {}
foreach {pattern count} $cluster {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 962 "expected $count instances of $pattern, found [llength $found]"
  }
  foreach inst [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $found] {
    lappend members $inst
  }
}

# ============================================================================
# Packing
# ============================================================================

# Each row is filled from the east edge westwards, one site grid step at a
# time past anything already placed in it
set row_index 0
set row       [lindex $rows 0]
set cursor    $east
set obstacles [row_obstacles $block $row]
set site      [[$row getSite] getWidth]
set origin    [lindex [$row getOrigin] 0]

# Repair may upsize a cluster cell in place, so each keeps four free sites
# to its west (two synchronizer flops overlapped after an upsize, run 033)
set gap       [expr { 4 * $site }]

# A synchronizer's first stage goes into a row only with room for its second
# stage beside it, so that the two are never split across rows
set index 0
foreach inst $members {
  set width [[$inst getMaster] getWidth]
  incr index
  set extra 0
  if { [string match *stage1* [$inst getName]] && $index < [llength $members] } {
    set extra [expr { $gap + [[[lindex $members $index] getMaster] getWidth] }]
  }
  while { 1 } {
    set x [expr { $cursor - $width }]
    set x [expr { $origin + (($x - $origin) / $site) * $site }]
    if { $x - $extra < max($west, [[$row getBBox] xMin]) } {
      incr row_index
      if { $row_index >= [llength $rows] } {
        utl::error FLW 963 "the clock root cluster does not fit in the spine"
      }
      set row       [lindex $rows $row_index]
      set cursor    $east
      set obstacles [row_obstacles $block $row]
      set origin    [lindex [$row getOrigin] 0]
      continue
    }
    set blocked 0
    foreach span $obstacles {
      if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
        set cursor [lindex $span 0]
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend obstacles [list $x [expr { $x + $width }]]
  set cursor [expr { $x - $gap }]
  utl::info FLW 964 "[$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [[$row getBBox] yMin]])"
}
utl::info FLW 965 "clock root cluster: [llength $members] cells in [expr { $row_index + 1 }] rows beside y = [ord::dbu_to_microns $pin_y] um"

# ============================================================================
# clk_casc test multiplexer beside its pin
# ============================================================================

# clk_casc passes its own test multiplexer at the west end of the band
# (Floorplan, Clocks and Power, Section 7.1). Left to the placer, the
# multiplexer went to x = 812 um, between the clk_casc pin on the west edge
# and the clk_scan chain on its test input, so the clock ran 800 um east and
# its tree 800 um back: 1.1 ns of insertion at the fast corner, five delay
# cells on each cascade input for hold, and 31 tree buffers in the west end
# of the band, which overflowed global routing there (run 044, design
# review L15). It is placed in the row nearest the pin, at the first free
# sites from the west edge of the core, and made FIRM.

set casc_mux [$block findInst u_clock.u_casc_mux.u_mux]
if { $casc_mux == "NULL" } {
  utl::error FLW 944 "no u_clock.u_casc_mux.u_mux"
}
set casc_pin [$block findBTerm clk_casc]
if { $casc_pin == "NULL" } {
  utl::error FLW 945 "no clk_casc port"
}
set casc_box [[lindex [$casc_pin getBPins] 0] getBBox]
set casc_y   [expr { ([$casc_box yMin] + [$casc_box yMax]) / 2 }]

# Rows that start at the west edge of the core, nearest the pin first, and
# are not under a placement blockage (the rows kept free under the SRAM)
set casc_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] > [$core xMin] } {
    continue
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set bb [$blockage getBBox]
    if { [$bb xMin] <= [$box xMin] && [$bb xMax] > [$box xMin] &&
         [$bb yMin] < [$box yMax] && [$bb yMax] > [$box yMin] } {
      set blocked 1
    }
  }
  if { $blocked } {
    continue
  }
  set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend casc_rows [list [expr { abs($centre - $casc_y) }] $row]
}
if { [llength $casc_rows] == 0 } {
  utl::error FLW 946 "no free row at the west edge for the clk_casc multiplexer"
}
set row    [lindex [lsort -integer -index 0 $casc_rows] 0 1]
set site   [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set width  [[$casc_mux getMaster] getWidth]
set x      $origin
set moved  1
while { $moved } {
  set moved 0
  foreach span [row_obstacles $block $row] {
    if { [lindex $span 0] < $x + $width && [lindex $span 1] > $x } {
      set x [expr { $origin + (([lindex $span 1] - $origin + $site - 1) / $site) * $site }]
      set moved 1
    }
  }
}
$casc_mux setOrient [$row getOrient]
$casc_mux setLocation $x [[$row getBBox] yMin]
$casc_mux setPlacementStatus FIRM
utl::info FLW 947 "u_clock.u_casc_mux.u_mux at ([ord::dbu_to_microns $x], [ord::dbu_to_microns [[$row getBBox] yMin]]) beside the clk_casc pin"

# ============================================================================
# Cascade read capture registers beside the SRAM
# ============================================================================

source [file join [file dirname [info script]] capture_regs_top.tcl]
