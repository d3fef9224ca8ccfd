# ----------------------------------------------------------------------------
# pre_cts_top.tcl : tile clock gates held in place for the tree
# ----------------------------------------------------------------------------

# The tree builder copies a clock gate whose sinks lie far apart and moves
# the far sinks to the copy, which carries no generated clock. Each tile's
# clock pin and its reset synchronizer share one gate, so the gates are
# made firm, which the builder leaves alone.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_gate_tile*.u_gate [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr gates
  }
}
if { $gates != 4 } {
  utl::error FLW 950 "expected four tile clock gates, found $gates"
}
