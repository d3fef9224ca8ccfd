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
# Cascade SRAM read clock on the register tree
# ============================================================================

# The tree builder gives SRAM clock pins a tree of their own, which put the
# cascade buffer's read clock 0.8 ns ahead of the clk_sample registers in
# run 033. B_CLK moves to the register leaf nearest the pin with room for
# a load, and the emptied macro tree is removed.
set sram [inst_of u_casc.u_buffer.u_macro]
set read_clock [$sram findITerm B_CLK]
set macro_net [$read_clock getNet]
set pin_box [$read_clock getBBox]
set sram_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set sram_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set best "NULL"
set best_distance 0
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*clk_sample_trunk_net_*regs* [$net getName]] } {
    continue
  }
  set sinks 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if { $driver == "NULL" || $sinks >= 8 } {
    continue
  }
  lassign [$driver getLocation] x y
  set distance [expr { abs($x - $sram_x) + abs($y - $sram_y) }]
  if { $best == "NULL" || $distance < $best_distance } {
    set best $net
    set best_distance $distance
  }
}
if { $best == "NULL" } {
  utl::error FLW 978 "no clk_sample register leaf with room for the cascade SRAM"
}
$read_clock disconnect
$read_clock connect $best
set removed 0
set net $macro_net
while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
  set driver [lindex [$net getITerms] 0]
  if { ![$driver isOutputSignal] } {
    break
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $next == "NULL" || [llength [$next getITerms]] != 1 } {
    break
  }
  set net $next
}
utl::info FLW 979 "u_casc.u_buffer.u_macro/B_CLK moved to [$best getName], $removed macro tree buffers removed"

# ============================================================================
# Synchronizer pairs on one leaf
# ============================================================================

# Both stages of a synchronizer take one leaf, so that no skew between them
# calls for hold repair on the net between them. Where the tree builder
# split a pair, one stage joins the other's leaf if it has room under the
# fanout limit of 8, and otherwise both move to the nearest leaf of the
# same tree with room for two.
proc clock_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  return $sinks
}

proc nearest_leaf { leaf inst room } {
  if { ![regexp {^clknet_leaf_\d+_(.*)$} [$leaf getName] -> tree] } {
    return "NULL"
  }
  lassign [$inst getLocation] inst_x inst_y
  set best "NULL"
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match clknet_leaf_*_$tree [$net getName]] || [clock_sinks $net] > 8 - $room } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { abs($x - $inst_x) + abs($y - $inst_y) }]
        if { $best == "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

set split 0
foreach first [$block getInsts] {
  set name [$first getName]
  if { ![string match *stage1* $name] || [[$first getMaster] findMTerm CLK] == "NULL" } {
    continue
  }
  set second [$block findInst [string map {stage1 stage2} $name]]
  set first_clock  [$first findITerm CLK]
  set second_clock [$second findITerm CLK]
  set first_leaf  [$first_clock getNet]
  set second_leaf [$second_clock getNet]
  if { $first_leaf == $second_leaf } {
    continue
  }
  if { [clock_sinks $first_leaf] < 8 } {
    set target $first_leaf
  } elseif { [clock_sinks $second_leaf] < 8 } {
    set target $second_leaf
  } else {
    set target [nearest_leaf $first_leaf $first 2]
  }
  if { $target == "NULL" } {
    utl::error FLW 976 "no leaf with room for both stages of $name"
  }
  foreach iterm [list $first_clock $second_clock] {
    if { [$iterm getNet] != $target } {
      $iterm disconnect
      $iterm connect $target
    }
  }
  incr split
}
utl::info FLW 977 "$split synchronizers split by the tree builder joined on one leaf"

# ============================================================================
# Synchronizer pairs abutted
# ============================================================================

# Run 040's placer left four stages of the cascade count synchronizer apart
# from their first stages (design review L4), so the pairs are abutted and
# fixed here, and again after the repair below
source [file join [file dirname [info script]] sync_pairs.tcl]
abut_sync_pairs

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

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

estimate_parasitics -placement
repair_timing_helper -setup

# The repair here strung 26 rebuffer cells after one another on the paths
# into u_sum.g_tile[3].sc_q (run 047's clock tree stage, 3.14 ns at the
# slow corner), which missed setup by 0.359 ns at sign-off after the ECO
# round (run 048). They are stripped and the paths repaired once more, as the
# placement stage does (rebuffer_chains.tcl). With buffering allowed, that
# second repair strung a new run of 34 on the same paths (run 050's first
# build, -0.786 ns after the tree at the slow corner), so it sizes, swaps
# pins and removes buffers only, as the ECO round's setup repair does.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set chained [rebuffer_chain_members]
utl::info FLW 987 "[llength $chained] rebuffer cells in chains after the clock tree repair"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  set sequence [env_var_or_empty SETUP_MOVE_SEQUENCE]
  set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap
  repair_timing_helper -setup
  if { $sequence eq "" } {
    unset ::env(SETUP_MOVE_SEQUENCE)
  } else {
    set ::env(SETUP_MOVE_SEQUENCE) $sequence
  }
  set left [rebuffer_chain_members]
  utl::info FLW 988 "[llength $left] rebuffer cells in chains after the second repair"
}

repair_timing_helper -hold

release_resized_fixed $masters
abut_sync_pairs

# The flow keeps DETAIL_PLACEMENT_ARGS for its placement stage only, so
# the design's reach comes under a name of the project's here
detailed_placement {*}[env_var_or_empty TOP_LEGALIZE_ARGS]
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "slack after clock tree repair"
