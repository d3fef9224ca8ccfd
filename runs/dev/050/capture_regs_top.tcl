# ----------------------------------------------------------------------------
# capture_regs_top.tcl : trial of run 050 (not part of the flow)
# ----------------------------------------------------------------------------
#
# Places the cascade SRAM's read capture registers u_casc.word_cr[i] below
# the SRAM's B_DOUT[i] pin, in the two nearest full rows under the placement
# blockage beneath the SRAM, alternating, and makes them FIRM. It was
# sourced at the end of a copy of flow/scripts/clock_root_top.tcl (the
# hook before global placement) by run_trial.sh (design review L19).

set block [ord::get_db_block]
set sram [$block findInst u_casc.u_buffer.u_macro]
set sbox [$sram getBBox]
set rows {}
foreach row [$block getRows] {
  set rb [$row getBBox]
  if { [$rb yMax] <= [$sbox yMin] - 8000 && [$rb xMin] <= [$sbox xMin] } { lappend rows [list [$rb yMin] $row] }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set site [[[lindex [lindex $rows 0] 1] getSite] getWidth]
set placed 0
for { set i 0 } { $i < 32 } { incr i } {
  set reg [$block findInst "u_casc.word_cr\\\[$i\\\]\$_DFF_PN0_"]
  if { $reg == "NULL" } { utl::error FLW 999 "no word_cr $i" }
  set pin [$sram findITerm "B_DOUT\[$i\]"]
  set pb [$pin getBBox]
  set w [[$reg getMaster] getWidth]
  set x [expr { (([$pb xMin] - $w / 2) / $site) * $site }]
  if { $x < [$sbox xMin] } { set x [$sbox xMin] }
  # two rows, alternating, so that neighbours do not overlap
  set row [lindex [lindex $rows [expr { $i % 2 }]] 1]
  set y [[$row getBBox] yMin]
  $reg setOrient [$row getOrient]
  $reg setLocation $x $y
  $reg setPlacementStatus FIRM
  incr placed
}
puts "capture registers placed: $placed, width [ord::dbu_to_microns $w] um, site [ord::dbu_to_microns $site]"
