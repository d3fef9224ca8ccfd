# ----------------------------------------------------------------------------
# write_views.tcl : abstract LEF and one Liberty view a corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem   $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 940 "views are written one corner a session, not for $corner"
}
read_db $::env(RESULTS_DIR)/$stem.odb

# Constraints without a driving cell on the clock port, because
# write_timing_model would count that cell into every arc and the top
# would see hold about 25 ps better than flat timing does. Each constraint
# of a view is a single value, timed at one input slew: setup at the
# largest slew that the view allows at its pins (max_transition, added with
# the derates after this step), since the top's weaker drivers gave up to
# 1.15 ns there (run 033); hold at the smallest that a driver can give
# (write_timing_model takes the -min transition for hold), since a slower
# edge reaches the registers later. Timed at 0.8 ns for both, the views
# read hold at the element inputs up to 0.28 ns better than flat timing of
# run 055's top in func mode, where the top delivers 0.02 to 0.12 ns.
set input_slew     $::env(VIEWS_INPUT_SLEW)
set input_slew_min $::env(VIEWS_INPUT_SLEW_MIN)
if { !($input_slew_min > 0 && $input_slew_min <= $input_slew) } {
  utl::error FLW 712 "views' input slews $input_slew_min (min) and $input_slew (max) are out of order"
}
set source [open $::env(MODE_SDC)]
set text [read $source]
close $source
set changed [regsub -all -line {^([ \t]*)set_driving_cell\s.*\[all_inputs\]\s*$} $text \
  "\\1set_input_transition -max $input_slew \[all_inputs -no_clocks\]\n\\1set_input_transition -min $input_slew_min \[all_inputs -no_clocks\]" text]
if { $changed == 0 } {
  utl::error FLW 941 "no set_driving_cell on all_inputs in $::env(MODE_SDC)"
}
set views_sdc [file join $::env(RESULTS_DIR) ${stem}_views.sdc]
set sink [open $views_sdc w]
puts -nonewline $sink $text
close $sink

set ::clock_tree_built [expr { [string index $stem 0] >= 4 }]
read_sdc $views_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's own extraction of the routed block, one file a corner, so that
# the view sees the parasitics that flat timing reads
if { [info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) != "" } {
  if { ![file exists $::env(VIEWS_SPEF)] } {
    utl::error FLW 942 "missing parasitics $::env(VIEWS_SPEF)"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(VIEWS_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(VIEWS_SPEF)
  sta::set_path_divider /
} elseif { [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
