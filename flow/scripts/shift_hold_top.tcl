# ----------------------------------------------------------------------------
# shift_hold_top.tcl : hold repair of the top in shift mode
# ----------------------------------------------------------------------------

# Shift mode clocks every tree from clk_scan, so paths between the trees
# and to the scan ports have hold checks that func mode never times (74
# endpoints down to -1.32 ns in run 032). The flow times func mode alone,
# so hold is repaired here in a session of its own with the shift-mode
# constraints, and the global route stage repairs func timing after it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] corner_slack.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The scan outputs' hold is read against the mean clk_scan arrival, and
# sign-off's extraction of the routed top found scan_out[3] 0.071 ns short
# at the fast corner (run 040) where this repair, on placement estimates,
# had left the 0.05 ns margin. Their repair here keeps 0.15 ns more, which
# only this session's constraints carry.
set scan_out_arrival [at_mean_arrival clk_scan]
set_output_delay {*}$scan_out_arrival -min -0.15 [get_ports scan_out*]

estimate_parasitics -placement
report_corner_slack "shift mode before hold repair"

# rst_n reaches every register through the synchronizer bypass in shift
# mode, under its one-period bound (505 recovery misses in run 032), so the
# reset trees are repaired for setup here first
repair_timing_helper -setup
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "shift mode after hold repair"

write_db $::env(RESULTS_DIR)/4_cts.odb

# The run target ends in a pipe, so the Makefile reads this marker
close [open $::env(RESULTS_DIR)/4_2_shift_hold.done w]
