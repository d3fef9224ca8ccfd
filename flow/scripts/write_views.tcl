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
# of a view that write_timing_model writes is a single value, timed at the
# one input slew of the session (the -max transition for setup, the -min
# for hold), so every data input is set to the same slew VIEWS_SLEW, and
# the flow writes one view a slew and joins them into tables over the
# constrained pin's slew (view_tables.py). Timed at 0.8 ns for setup and
# 0.01 ns for hold, the views of run 058 read setup into the tile's reset
# input up to 0.25 ns worse than flat timing of the same top, which
# delivers 0.02 to 0.39 ns at the tile pins; timed from the tables at each
# pin's own slew, within 0.053 ns (scratch comparison on run 058's data).
set input_slew $::env(VIEWS_SLEW)
if { !([string is double -strict $input_slew] && $input_slew > 0) } {
  utl::error FLW 712 "views' input slew '$input_slew' is not a positive number"
}
if { ![info exists ::env(VIEWS_LIB)] || $::env(VIEWS_LIB) == "" } {
  utl::error FLW 713 "VIEWS_LIB, the view's path, is not set"
}
set source [open $::env(MODE_SDC)]
set text [read $source]
close $source
set changed [regsub -all -line {^([ \t]*)set_driving_cell\s.*\[all_inputs\]\s*$} $text \
  "\\1set_input_transition $input_slew \[all_inputs -no_clocks\]" text]
if { $changed == 0 } {
  utl::error FLW 941 "no set_driving_cell on all_inputs in $::env(MODE_SDC)"
}
# The clock port's slew: without one the view times the block's clock tree
# from an ideal edge, where the top delivers 0.12 to 0.14 ns at the tile's
# clock pin at the slow corner (run 059); so timed, the views of run 059
# read setup into the tile's reset input 0.053 ns worse and hold at its
# element inputs 0.038 ns better than flat timing, as a later capture
# clock would. VIEWS_CLOCK_SLEW is the slew at VIEWS_CLOCK_PORT.
if { [info exists ::env(VIEWS_CLOCK_SLEW)] && $::env(VIEWS_CLOCK_SLEW) != "" } {
  set clock_slew $::env(VIEWS_CLOCK_SLEW)
  if { !([string is double -strict $clock_slew] && $clock_slew > 0) } {
    utl::error FLW 715 "views' clock slew '$clock_slew' is not a positive number"
  }
  if { ![info exists ::env(VIEWS_CLOCK_PORT)] || $::env(VIEWS_CLOCK_PORT) == "" } {
    utl::error FLW 716 "VIEWS_CLOCK_SLEW is set without VIEWS_CLOCK_PORT"
  }
  append text "\n# write_views.tcl: the slew that the top delivers at the clock pin\n"
  append text "set_input_transition $clock_slew \[get_ports $::env(VIEWS_CLOCK_PORT)\]\n"
}
# scan_en is held low in func mode, which would leave it without an arc in
# the view; sign-off times it in shift mode (against clk_scan, at half the
# scan period), where the top reads the tile through the same view, so the
# view is written with it free and carries its setup and hold constraints.
if { [llength [get_ports -quiet scan_en]] != 1 } {
  utl::error FLW 717 "no scan_en port to time in the views"
}
append text "\n# write_views.tcl: scan_en timed in the view\n"
append text "unset_case_analysis \[get_ports scan_en\]\n"
set views_sdc [file join $::env(RESULTS_DIR) ${stem}_views_${corner}_$input_slew.sdc]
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

write_timing_model -scene $corner $::env(VIEWS_LIB)
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
