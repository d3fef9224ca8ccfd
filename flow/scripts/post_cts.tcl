# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the mean clock arrival, which exists only
# once the tree is built, so it is read again here. SDC_FILE is unset at
# this stage, so the path comes in as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
