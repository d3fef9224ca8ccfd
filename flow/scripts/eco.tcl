# ----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed block, sign-off parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] corner_slack.tcl]

set mode $::env(ECO_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The committed constraints of the mode, as sign-off reads them, on sign-off's
# own extraction of this database, one file a corner
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# With both corners in one session a forwarded clock's latency mixes them,
# so hold at its ports is left to sign-off, which reads one corner at a time
if { [info exists ::env(ECO_UNTIMED_HOLD)] } {
  set_false_path -hold -to [get_ports $::env(ECO_UNTIMED_HOLD)]
}

foreach corner $::env(CORNERS) {
  set spef $::env(ECO_EXTRACTION)/$::env(ECO_SPEF_[string toupper $corner]).spef
  if { ![file exists $spef] } {
    utl::error FLW 990 "missing parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
report_corner_slack "$mode mode before the ECO"

# ============================================================================
# Repair
# ============================================================================

remove_fillers
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Antennas of the routed database are repaired here, ahead of the timing
# repair, when the route stage leaves them (the top's route.mk): the
# repair then sees the diodes' load, and one detailed route below serves
# both, as the flow's own antenna round does after its route
if { [check_antennas] } {
  if { [repair_antennas] } {
    utl::info FLW 995 "diodes inserted ahead of the timing repair"
  }
}

# Cells that the flow placed fixed (at the top, the clock root cluster and
# the synchronizer pairs) are not kept from the repair: a kept synchronizer
# stage that is the only load of a scan path stopped hold repair with
# RSZ-3009. A fixed cell that the repair resizes is released to
# legalization instead (run 040's first round stopped on DPL-0033 at a
# resized fixed cell), and the synchronizer pairs are abutted again after
# the repair (design review L4)
source [file join [file dirname [info script]] sync_pairs.tcl]

# At the top (ECO_CHAIN is 1), each forwarded clock leaves from the earliest
# leaf of the registers behind its data ports, and clock leaves over the
# fanout limit hand other registers to a neighbouring leaf, ahead of the
# timing repair so that it sees them (chain_buffers.tcl)
set relieved {}
if { [info exists ::env(ECO_CHAIN)] && $::env(ECO_CHAIN) == 1 } {
  source [file join [file dirname [info script]] chain_buffers.tcl]
  lappend relieved {*}[forward_from_earliest clk_beam beam_*]
  lappend relieved {*}[forward_from_earliest clk_cfg axi_*]
  lappend relieved {*}[relieve_clock_fanout 8 $::forward_registers]
}

# Cells that the repair leaves alone stay where they are, so that only new
# and resized cells move in legalization
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Weak buffers on recovery paths under the repair's margin are swapped for
# ECO_RECOVERY_BUFFER ahead of the repair. The placement's fanout repair
# builds the reset trees of sg13g2_buf_1 and _2, up to 1.25 ns a stage,
# and sizing in the repair left run 061's clk_sample reset tree 0.40 ns
# short of recovery after two rounds.
if { [env_var_exists_and_non_empty ECO_RECOVERY_BUFFER] && $mode == "func" } {
  set swapped [dict create]
  set paths [find_timing_paths -path_group asynchronous -path_delay max -slack_max 0.3 \
    -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell == "" || [dict exists $swapped [get_full_name $cell]] } {
        continue
      }
      if { [get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2} } {
        replace_cell $cell $::env(ECO_RECOVERY_BUFFER)
        dict set swapped [get_full_name $cell] 1
      }
    }
  }
  utl::info FLW 939 "[dict size $swapped] buffers on [llength $paths] recovery paths under 0.3 ns swapped for $::env(ECO_RECOVERY_BUFFER)"
}

global_route -start_incremental

# The routed database has no global routes for its nets, and buffering a
# net needs them (RSZ-0074), so setup is repaired by sizing, pin swaps and
# removing buffers only
repair_design_helper
if { $mode == "func" } {
  set ::env(SETUP_MOVE_SEQUENCE) unbuffer,sizeup,swap
  repair_timing_helper -setup
}
repair_timing_helper -hold

# Nets over their slew limit that the repair could not buffer get repeater
# chains (chain_buffers.tcl), where ECO_CHAIN is 1 (the top)
if { [info exists ::env(ECO_CHAIN)] && $::env(ECO_CHAIN) == 1 } {
  set chained 0
  foreach name [chain_slew_violators] {
    incr chained [chain_buffer_net [chain_find_net $name] $::env(ECO_CHAIN_CELL)]
  }
  utl::info FLW 938 "$chained chain buffers on nets over their slew limit"
}

release_resized_fixed $before
set moved [abut_sync_pairs]

set changed $moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { $inst in $moved } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 991 "[llength $changed] cells added or resized"

# The top's repair puts buffers on nets over the tiles, whose nearest free
# row can be far off (its DETAIL_PLACEMENT_ARGS); the tile sets none
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new or resized cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach name [lsort -unique $relieved] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 992 "$rerouted nets to route again"
global_route -end_incremental

# ============================================================================
# Route
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args

# Gate pins near the rule get a diode, where ECO_ANTENNA_NEAR is set (the
# top), since the kit's deck reads some nets above the rule that the
# checker reads just under it (antenna_near.tcl). The antenna rounds below
# then repair what that route breaks, and the pins still near the rule at
# the end are counted in the log.
if { [env_var_exists_and_non_empty ECO_ANTENNA_NEAR] } {
  source [file join [file dirname [info script]] antenna_near.tcl]
  set near_report $::env(REPORTS_DIR)/eco_${mode}_antenna_near.rpt
  set near_diodes [antenna_near_diodes [antenna_near_pins $::env(ECO_ANTENNA_NEAR) $near_report] $route_args]
}

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
# Violations that three rounds leave are for sign-off's antenna and drc
# checks to report; the stage goes on to the GDS
set left [check_antennas]
if { $left } {
  utl::warn FLW 993 "$left antenna violations remain after the ECO"
}
if { [env_var_exists_and_non_empty ECO_ANTENNA_NEAR] } {
  set near [antenna_near_pins $::env(ECO_ANTENNA_NEAR) $near_report]
  utl::info FLW 710 "$near_diodes diodes at pins near the antenna rule; [llength $near] pins at or above $::env(ECO_ANTENNA_NEAR) of it at the end of the round"
}
if { ![design_is_routed] } {
  utl::error FLW 994 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close [open $::env(RESULTS_DIR)/eco_$mode.done w]
