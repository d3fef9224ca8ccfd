# ----------------------------------------------------------------------------
# repair_place_top.tcl : placement repair, then the top's SRAM pin limits
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_place.tcl]

# The stock repair before detailed placement left the cascade SRAM's read
# enables and two address bits at up to 1.70 ns against the SRAM's own
# 0.6 ns limit. A second design repair here fixes them for about 20 ps on
# the worst setup path.
repair_design_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
utl::info FLW 932 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corner_slack "slack after design repair"
