# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again here. SDC_FILE is unset at
# this stage, so the path comes in as FLOW_SDC.
source [file join [file dirname [info script]] corner_slack.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "slack after clock tree repair"
