# ----------------------------------------------------------------------------
# post_cts_top.tcl : forwarded clocks from leaves, then repair
# ----------------------------------------------------------------------------
#
# clk_beam is taken from the leaf that clocks the register behind
# beam_valid, and clk_cfg_out from the leaf that clocks the register behind
# axi_bvalid, so that each forwarded clock leaves with its port registers
# (Covey-DBF Specification, Section 8.1). pre_cts_top.tcl took both port
# buffers off their nets ahead of the tree.

set block [ord::get_db_block]

# The register that drives a port, through buffers and inverters, or NULL
# where a tie or a gate drives it
proc register_behind { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 970 "no port $port"
  }
  set net [$bterm getNet]
  for { set step 0 } { $step < 20 } { incr step } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      utl::error FLW 971 "no driver behind $port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst findITerm CLK] != "NULL" } {
      return $inst
    }
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 973 "no register within 20 cells of $port"
}

# Of the registers behind the ports, the one on the leaf with the fewest
# loads, since the port buffer adds one and IHP allows a fanout of 8
proc quietest_leaf { pattern } {
  set best "NULL"
  set best_loads 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set register [register_behind [$bterm getName]]
    if { $register == "NULL" } {
      continue
    }
    set leaf [[$register findITerm CLK] getNet]
    set loads [expr { [llength [$leaf getITerms]] - 1 }]
    if { $best == "NULL" || $loads < $best_loads } {
      set best $register
      set best_loads $loads
    }
  }
  return $best
}

foreach { clock pattern } {
  clk_beam beam_*
  clk_cfg  axi_*
} {
  set register [quietest_leaf $pattern]
  if { $register == "NULL" } {
    utl::error FLW 972 "no register drives a port of $pattern"
  }
  set leaf [[$register findITerm CLK] getNet]
  set buffer "NULL"
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set buffer [$iterm getInst]
    }
  }
  set input [$buffer findITerm A]
  if { [$input getNet] != "NULL" } {
    utl::error FLW 974 "[$buffer getName]/A at $clock is already connected"
  }
  $input connect $leaf
  utl::info FLW 975 "$clock takes its clock from [$leaf getName], which clocks [$register getName]"
}

# ============================================================================
# Port budgets on the built tree, then repair
# ============================================================================

source [file join [file dirname [info script]] corner_slack.tcl]

set ::clock_tree_built 1

# With both corners in one session, a forwarded clock's latency mixes them:
# beam_valid's hold was read against a clk_beam taken at the slow corner
# with data at the fast one (-1.83 ns, run 030), and hold repair put six
# delay cells on axi_rvalid. The flow leaves hold at the ports of the
# forwarded clocks to sign-off, which reads one corner at a time.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports {beam_* axi_*}]
set_false_path -hold -from [get_ports -filter "direction == input" {axi_*}]

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "slack after clock tree repair"
