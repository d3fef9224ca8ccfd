# ----------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

# This must run before the power grid is built, because scan_replace
# crashes on IHP once the grid exists
scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] != "NULL" } {
    incr scan_flops
  } elseif { [$master isSequential] && ![$master isBlock]
             && [$master findMTerm GCLK] == "NULL" } {
    incr plain_flops
  }
}
utl::info FLW 910 "scan flops $scan_flops, plain flops $plain_flops"
