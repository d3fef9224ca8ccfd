# ----------------------------------------------------------------------------
# capture_regs_top.tcl : cascade read capture registers beside the SRAM
# ----------------------------------------------------------------------------
#
# Sourced at the end of clock_root_top.tcl, before global placement.
#
# The cascade SRAM's read data B_DOUT[31:0] is captured in u_casc.word_cr.
# Left to the placer, the registers went beside the logic that they feed,
# up to 1,400 um east of the SRAM's pins, and the read data crossed that
# distance through nine repeaters (1.23 ns): func setup -0.137 ns at the
# slow corner, the one item that failed the top's whole sign-off run of run
# 050 (design review L19). The logic after the registers has 5.2 ns of
# slack to spare. A trial that spread the registers in two rows along the
# full 700 um of the SRAM's pin edge (run 050, Section 9) scattered them
# over many tree leaves. Here they form one compact block of four rows in
# the rows nearest the SRAM's pin edge, whose east end is the east end of
# the pin span: the longest pin-to-register distance is then the pin span
# (700 um), against up to 1,400 um before, and the block lies on the side
# of the logic that the registers feed. The SRAM's read clock, which takes
# the nearest clk_sample leaf with room after the tree (FLW-0979), lands
# beside them. The registers are made FIRM, which the placer leaves alone.
#
# Run 051 built both ends: centred on the pins, the tree came out later at
# the SRAM (4.61 ns) with -0.92 ns of setup and 450 rebuffer cells after the
# tree; at the east end, +0.18 ns of setup and +0.05 ns of hold after the
# tree at the slow corner and the cascade read path +0.52 ns at global
# route (run 050 there: -0.03 ns), by the same script.

set block [ord::get_db_block]
set sram  [$block findInst u_casc.u_buffer.u_macro]
if { $sram == "NULL" } {
  utl::error FLW 880 "no cascade SRAM u_casc.u_buffer.u_macro"
}
set sbox [$sram getBBox]

# Registers and their pins, in the order of the pins along the edge
set pairs {}
set pin_y {}
for { set i 0 } { $i < 32 } { incr i } {
  set reg [$block findInst "u_casc.word_cr\\\[$i\\\]\$_DFF_PN0_"]
  set pin [$sram findITerm "B_DOUT\[$i\]"]
  if { $reg == "NULL" || $pin == "NULL" } {
    utl::error FLW 881 "no capture register or SRAM pin for read bit $i"
  }
  set pb [$pin getBBox]
  lappend pairs [list [expr { ([$pb xMin] + [$pb xMax]) / 2 }] $reg]
  lappend pin_y [expr { ([$pb yMin] + [$pb yMax]) / 2 }]
}
set pairs [lsort -integer -index 0 $pairs]
set pin_lo [lindex [lindex $pairs 0] 0]
set pin_hi [lindex [lindex $pairs end] 0]

# The read pins must lie on the SRAM's south edge, below which the block goes
set mid_y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
foreach y $pin_y {
  if { $y >= $mid_y } {
    utl::error FLW 882 "cascade SRAM read pins are not on its south edge"
  }
}

# Rows wholly below the SRAM and any placement blockage under it, nearest
# the SRAM first, that cover the pin span's centre
set centre [expr { ($pin_lo + $pin_hi) / 2 }]
set floor_y [$sbox yMin]
foreach blockage [$block getBlockages] {
  set bb [$blockage getBBox]
  if { [$bb xMin] < [$sbox xMax] && [$bb xMax] > [$sbox xMin] &&
       [$bb yMax] >= [$sbox yMin] - 20000 && [$bb yMin] < $floor_y } {
    set floor_y [$bb yMin]
  }
}
set rows {}
foreach row [$block getRows] {
  set rb [$row getBBox]
  if { [$rb yMax] > $floor_y || [$rb xMin] > $centre || [$rb xMax] < $centre } {
    continue
  }
  lappend rows [list [$rb yMin] $row]
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] { lindex $entry 1 }]
set nrows 4
if { [llength $rows] < $nrows } {
  utl::error FLW 883 "fewer than $nrows rows below the cascade SRAM"
}
set rows [lrange $rows 0 [expr { $nrows - 1 }]]

# Placed instances (taps) whose outline crosses a row
proc capture_obstacles { block row } {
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

# Registers go round the rows in pin order, so that each column of four
# takes four neighbouring pins; each keeps four free sites to its east for
# an upsize in place, as the clock root cluster does
set per_row [expr { 32 / $nrows }]
set site    [[[lindex $rows 0] getSite] getWidth]
set gap     [expr { 4 * $site }]
set width   [[[lindex [lindex $pairs 0] 1] getMaster] getWidth]
set span    [expr { $per_row * ($width + $gap) }]
set start   [expr { $pin_hi - $span }]
set cursors {}
set obstacles {}
foreach row $rows {
  lappend cursors $start
  lappend obstacles [capture_obstacles $block $row]
}
set index 0
foreach pair $pairs {
  set reg [lindex $pair 1]
  set r [expr { $index % $nrows }]
  set row [lindex $rows $r]
  set origin [lindex [$row getOrigin] 0]
  set w [[$reg getMaster] getWidth]
  set x [lindex $cursors $r]
  while { 1 } {
    set x [expr { $origin + (($x - $origin + $site - 1) / $site) * $site }]
    set blocked 0
    foreach ob [lindex $obstacles $r] {
      if { [lindex $ob 0] < $x + $w && [lindex $ob 1] > $x } {
        set x [lindex $ob 1]
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      break
    }
  }
  if { $x + $w > [[$row getBBox] xMax] } {
    utl::error FLW 884 "capture register [$reg getName] does not fit in its row"
  }
  $reg setOrient [$row getOrient]
  $reg setLocation $x [[$row getBBox] yMin]
  $reg setPlacementStatus FIRM
  set ob [lindex $obstacles $r]
  lappend ob [list $x [expr { $x + $w }]]
  lset obstacles $r $ob
  lset cursors $r [expr { $x + $w + $gap }]
  incr index
}
utl::info FLW 885 "cascade read capture registers: 32 in $nrows rows below the SRAM, x [ord::dbu_to_microns $start] to [ord::dbu_to_microns [tcl::mathfunc::max {*}$cursors]] um, pins x [ord::dbu_to_microns $pin_lo] to [ord::dbu_to_microns $pin_hi] um"
