# ----------------------------------------------------------------------------
# repair_place.tcl : setup and hold repair after detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_slack.tcl]

source [file join [file dirname [info script]] rebuffer_chains.tcl]

estimate_parasitics -placement
report_corner_slack "slack before repair"

# Setup at every loaded corner
repair_timing_helper -setup

# Setup repair can string rebuffer cells one after another on a side path
# and then give up on it. Such chains are stripped and the path repaired
# once more. remove_buffers with no names would strip every buffer, so it
# is called only with a non-empty list.
set chained [rebuffer_chain_members]
utl::info FLW 930 "[llength $chained] rebuffer cells in chains"
if { [llength $chained] > 0 } {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup
}

# Hold at every loaded corner
repair_timing_helper -hold

# Legalize the repair cells
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 931 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_corner_slack "slack after repair"
report_design_area
