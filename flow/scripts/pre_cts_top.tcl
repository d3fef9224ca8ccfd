# ----------------------------------------------------------------------------
# pre_cts_top.tcl : the top's clock roots, delay trunks and tree nets
# ----------------------------------------------------------------------------
#
# The stock tree of the top (run 014) copied a tile clock gate and balanced
# every branch with up to 6.7 ns of delay buffers. The top's tree is built
# by hand from the root cluster that clock_root_top.tcl placed beside the
# clk_sample pin (Floorplan, Clocks and Power, Section 7.1):
#
# - each tile gate drives a trunk of equal stages, spread along the spine
#   to the tile's clock pin, and a chain beside it that clocks the tile's
#   reset synchronizer together with the tile's registers;
# - the root net of clk_sample drives only the four tile gates, the clk_cfg
#   divider and a trunk of buffers, whose last net carries every other
#   clk_sample sink of the top;
# - clk_cfg, after its test multiplexer, passes a trunk of its own;
# - the tree builder then builds a tree under each trunk, under the clk_casc
#   multiplexer and under every clock gate that synthesis inferred, and
#   nowhere else (-clk_nets).
#
# The trunks of the top's clock domains delay their registers by about the
# tile's own insertion (1.51 to 1.85 ns at the slow corner), so that tile
# and top registers are clocked together. The stage counts come from the
# scratch trees of run 029. The forwarded clocks' port buffers are taken
# off their nets here and joined to leaves after the tree (post_cts_top.tcl).

set block [ord::get_db_block]

# Legalization at the design's reach
source [file join [file dirname [info script]] legalize_reach.tcl]

# Trunk stages ahead of each hand-built root, and along each tile trunk
set ::top_trunk_cell    sg13g2_buf_8
set ::top_tile_cell     sg13g2_buf_8
set ::top_tile_stages   [expr { [info exists ::env(TOP_TILE_STAGES)] ? $::env(TOP_TILE_STAGES) : {5 5 5 5} }]
set ::top_sync_cell     sg13g2_buf_2
set ::top_sync_stages   [expr { [info exists ::env(TOP_SYNC_STAGES)] ? $::env(TOP_SYNC_STAGES) : 24 }]
# One count for every tile, or one a tile from tile 0 to tile 3
if { [llength $::top_sync_stages] == 1 } {
  set ::top_sync_stages [lrepeat 4 $::top_sync_stages]
} elseif { [llength $::top_sync_stages] != 4 } {
  utl::error FLW 714 "TOP_SYNC_STAGES '$::top_sync_stages' is neither one count nor four"
}
set ::top_sample_stages [expr { [info exists ::env(TOP_SAMPLE_STAGES)] ? $::env(TOP_SAMPLE_STAGES) : 0 }]
set ::top_scan_cfg_stages [expr { [info exists ::env(TOP_SCAN_CFG_STAGES)] ? $::env(TOP_SCAN_CFG_STAGES) : 0 }]
set ::top_scan_casc_stages [expr { [info exists ::env(TOP_SCAN_CASC_STAGES)] ? $::env(TOP_SCAN_CASC_STAGES) : 0 }]
set ::top_cfg_stages    [expr { [info exists ::env(TOP_CFG_STAGES)] ? $::env(TOP_CFG_STAGES) : 0 }]

proc inst_of { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 950 "no instance $name"
  }
  return $inst
}

proc net_at { inst_name pin } {
  set iterm [[inst_of $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 951 "$inst_name/$pin is not connected"
  }
  return $net
}

proc load_iterms_except { net keep } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [lsearch -exact $keep [[$iterm getInst] getName]] >= 0 } {
      continue
    }
    lappend iterms $iterm
  }
  return $iterms
}

# Pins of a net in the form that insert_buffer takes
proc load_pins_except { net keep } {
  set pins {}
  foreach iterm [load_iterms_except $net $keep] {
    lappend pins [sta::find_pin [$iterm getName]]
  }
  return $pins
}

# Places a chain of buffers between a net and all its loads but those
# named, and returns the name of the last net
proc trunk { net keep stages prefix location { cell "" } } {
  if { $cell == "" } {
    set cell $::top_trunk_cell
  }
  set current $net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set loads [load_pins_except $current $keep]
    if { [llength $loads] == 0 } {
      utl::error FLW 952 "no loads on [$current getName] for $prefix"
    }
    set probe [lindex [load_iterms_except $current $keep] 0]
    insert_buffer -buffer_cell $cell -net [get_nets [$current getName]] \
      -load_pins $loads -location $location \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_net_$stage
    set current [$probe getNet]
    set keep {}

    # The tree builder skips a net whose driver is a buffer that a timing
    # tool placed, so the trunk buffers are marked as netlist cells
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setSourceType NETLIST
      }
    }
  }
  return [$current getName]
}

# ============================================================================
# Root cluster
# ============================================================================

set cluster {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [string match u_* [$inst getName]] } {
    lappend cluster [$inst getName]
  }
}
set gates [lsearch -all -inline $cluster u_clock.u_gate_tile*.u_gate]
if { [llength $gates] != 4 } {
  utl::error FLW 953 "expected four FIRM tile clock gates, found [llength $gates]"
}
set root_inst  [inst_of u_clock.u_sample_mux.u_mux]
set root_loc   [$root_inst getLocation]
set root_net   [net_at u_clock.u_sample_mux.u_mux X]
set cfg_net    [net_at u_clock.u_cfg_mux.u_mux X]
set casc_net   [net_at u_clock.u_casc_mux.u_mux X]
set divider    [lsearch -inline $cluster u_clock.cfg_divider*]
set cfg_loc    [[inst_of u_clock.u_cfg_mux.u_mux] getLocation]

# ============================================================================
# Scan clock
# ============================================================================

# The clk_scan port buffer feeds the four test multiplexers across the die,
# and as placed (sg13g2_buf_2) it gave a 1.25 ns slew at the slow corner in
# run 033, so it is upsized. In shift mode the clk_cfg multiplexer passes
# clk_scan straight to the clk_cfg trunk, past the divider and its gate,
# which put the clk_cfg registers 1.85 ns ahead of the clk_sample registers
# and left 15 hold misses between them after extraction (run 033). A chain
# on the multiplexer's test input stands in for the divider and gate.
set scan_port_net [[$block findBTerm clk_scan] getNet]
set scan_buffer "NULL"
foreach iterm [$scan_port_net getITerms] {
  if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
    set scan_buffer [$iterm getInst]
  }
}
if { $scan_buffer == "NULL" } {
  utl::error FLW 959 "clk_scan has no port buffer"
}
$scan_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
set scan_net [[$scan_buffer findITerm X] getNet]

# Placement repair may have put wire buffers between the clk_scan port
# buffer and a test multiplexer (run 036: one sg13g2_buf_8 before the
# clk_casc one), so each chain goes on the multiplexer's own input net,
# once that is traced back to clk_scan through buffers
proc reaches_scan { net scan_net } {
  for { set level 0 } { $level < 6 && $net != $scan_net } { incr level } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr { $net == $scan_net }]
}

set cfg_test [[inst_of u_clock.u_cfg_mux.u_mux] findITerm A1]
set cfg_test_net [$cfg_test getNet]
if { ![reaches_scan $cfg_test_net $scan_net] } {
  utl::error FLW 960 "u_clock.u_cfg_mux.u_mux/A1 is not reached from the clk_scan buffer through buffers"
}
set scan_keep {}
foreach iterm [$cfg_test_net getITerms] {
  if { [$iterm isInputSignal] && $iterm != $cfg_test } {
    lappend scan_keep [[$iterm getInst] getName]
  }
}
set cfg_microns [list [ord::dbu_to_microns [lindex $cfg_loc 0]] [ord::dbu_to_microns [lindex $cfg_loc 1]]]
trunk $cfg_test_net $scan_keep $::top_scan_cfg_stages clk_scan_cfg $cfg_microns $::top_sync_cell
utl::info FLW 961 "clk_scan: port buffer upsized, $::top_scan_cfg_stages stages ahead of the clk_cfg test input"

# The clk_casc tree is the shallowest of the top: in shift mode, where its
# multiplexer passes clk_scan, the cascade registers were clocked 1.67 ns
# (slow) and 0.82 ns (fast) ahead of the clk_sample synchronizers that take
# their count, at global route of run 036, and the flow strung 266 hold
# buffers on the shift paths between them. A chain on the multiplexer's
# test input moves them back; in func mode it passes clk_casc and the chain
# is off the path.
set casc_test [[inst_of u_clock.u_casc_mux.u_mux] findITerm A1]
set casc_test_net [$casc_test getNet]
if { ![reaches_scan $casc_test_net $scan_net] } {
  utl::error FLW 962 "u_clock.u_casc_mux.u_mux/A1 is not reached from the clk_scan buffer through buffers"
}
set scan_keep {}
foreach iterm [$casc_test_net getITerms] {
  if { [$iterm isInputSignal] && $iterm != $casc_test } {
    lappend scan_keep [[$iterm getInst] getName]
  }
}
set casc_loc [[inst_of u_clock.u_casc_mux.u_mux] getLocation]
set casc_microns [list [ord::dbu_to_microns [lindex $casc_loc 0]] [ord::dbu_to_microns [lindex $casc_loc 1]]]
trunk $casc_test_net $scan_keep $::top_scan_casc_stages clk_scan_casc $casc_microns $::top_sync_cell
utl::info FLW 963 "clk_scan: $::top_scan_casc_stages stages ahead of the clk_casc test input"

# ============================================================================
# Divider output
# ============================================================================

# The divider register also gives the phase flag to the sample logic, and
# placement repair hung the clk_cfg gate on the same fanout buffer as that
# logic (1.0 ns at the slow corner). The gate goes back on the register.
set divider_q [net_at $divider Q]
set cfg_input [[inst_of u_clock.u_cfg_gate.u_buf] findITerm A]
if { [$cfg_input getNet] != $divider_q } {
  $cfg_input disconnect
  $cfg_input connect $divider_q
  utl::info FLW 958 "u_clock.u_cfg_gate.u_buf/A moved onto [$divider_q getName]"
}

# ============================================================================
# Forwarded clocks off their nets until the tree is built
# ============================================================================

# The flow has replaced the forwarded clock buffers of the RTL by the port
# buffers, so those are the ones taken off
foreach port {clk_beam clk_cfg} {
  set driver "NULL"
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    utl::error FLW 955 "port $port is not driven by a buffer"
  }
  [$driver findITerm A] disconnect
  utl::info FLW 956 "[$driver getName] at $port taken off its clock net until the tree is built"
}

# ============================================================================
# Trunks
# ============================================================================

set location [list [ord::dbu_to_microns [lindex $root_loc 0]] [ord::dbu_to_microns [lindex $root_loc 1]]]
set sample_tap [trunk $root_net [concat $gates $divider] $::top_sample_stages clk_sample_trunk $location]
set location [list [ord::dbu_to_microns [lindex $cfg_loc 0]] [ord::dbu_to_microns [lindex $cfg_loc 1]]]
set cfg_tap    [trunk $cfg_net {} $::top_cfg_stages clk_cfg_trunk $location]

# ============================================================================
# Tile trunks
# ============================================================================

# Buffer k of a trunk of n sits k/n of the way from the gate to the spine
# beside the tile's clock pin. The shorter trunks take more stages, so that
# the four reach their tiles together.
foreach gate $gates {
  regexp {u_gate_tile(\d)} $gate -> tile
  set pin [[inst_of u_tile$tile] findITerm clk_tile]
  set pin_box [$pin getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMax]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set gate_loc [[inst_of $gate] getLocation]
  set gate_x [ord::dbu_to_microns [lindex $gate_loc 0]]
  set gate_y [ord::dbu_to_microns [lindex $gate_loc 1]]
  set net [net_at $gate GCLK]
  set stages [lindex $::top_tile_stages $tile]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set share [expr { double($stage) / $stages }]
    set x [expr { $gate_x + $share * ($pin_x + 20.0 - $gate_x) }]
    set y [expr { $gate_y + $share * ($pin_y - $gate_y) }]
    insert_buffer -buffer_cell $::top_tile_cell -net [get_nets [$net getName]] \
      -load_pins [sta::find_pin [$pin getName]] -location [list $x $y] \
      -buffer_name clk_tile${tile}_trunk_$stage -net_name clk_tile${tile}_trunk_net_$stage
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setSourceType NETLIST
      }
    }
  }

  # The tile's reset synchronizer, beside the gate, is clocked through a
  # chain that puts it with the tile's own registers. Clocked straight from
  # the gate, it ran 2.5 ns ahead of them, which missed the clock slew, the
  # shift-mode port skew at scan_out and the recovery of TILE_RESET (run 032).
  set gate_net [net_at $gate GCLK]
  set others {}
  foreach iterm [$gate_net getITerms] {
    set name [[$iterm getInst] getName]
    if { ![string match u_reset.u_sync_tile$tile.* $name] } {
      lappend others $name
    }
  }
  trunk $gate_net $others [lindex $::top_sync_stages $tile] clk_sync_tile$tile \
    [list $gate_x $gate_y] $::top_sync_cell
}

# ============================================================================
# Tree nets
# ============================================================================

# Inferred clock gates drive their registers through trees of their own
set tree_nets [list $sample_tap $cfg_tap [$casc_net getName]]
set inferred 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if { $gclk == "NULL" || [lsearch -exact $gates [$inst getName]] >= 0 } {
    continue
  }
  if { [$gclk getNet] != "NULL" } {
    lappend tree_nets [[$gclk getNet] getName]
    incr inferred
  }
}
utl::info FLW 957 "$inferred inferred clock gates get trees of their own"
utl::info FLW 954 "trees under: [join $tree_nets {, }]"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets $tree_nets]
