# ----------------------------------------------------------------------------
# scan_enable_timing.tcl : scan_en timed at every SCE pin in shift mode
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(SCAN_ENABLE_STAGE)
set marker $::env(RESULTS_DIR)/$stage.scan_enable
file delete -force $marker
read_db $::env(RESULTS_DIR)/$stage.odb

# Shift-mode constraints as sign-off reads them
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
read_sdc $::env(SCAN_ENABLE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Scan enable pins of the scan flops and clock gates
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm SCE]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    lappend enables [get_pins [$inst getName]/SCE]
  }
}
if { [llength $enables] == 0 } {
  utl::error FLW 950 "no connected SCE pin in $stage"
}

# A pin held constant, or not reached from a constrained scan_en, has no
# finite slack
set untimed 0
set worst_setup 1e30
set worst_hold 1e30
foreach pin $enables {
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if { ![string is double -strict $setup] || ![string is double -strict $hold]
       || abs($setup) > 1e6 || abs($hold) > 1e6 } {
    incr untimed
    if { $untimed <= 10 } {
      puts "UNTIMED [get_full_name $pin] setup $setup hold $hold"
    }
    continue
  }
  set worst_setup [expr { min($worst_setup, $setup) }]
  set worst_hold  [expr { min($worst_hold, $hold) }]
}
puts [format "SCAN ENABLE %s: %d SCE pins, %d untimed, worst setup %s, worst hold %s" \
  $stage [llength $enables] $untimed \
  [expr { $untimed == [llength $enables] ? "none" : [format %.3f $worst_setup] }] \
  [expr { $untimed == [llength $enables] ? "none" : [format %.3f $worst_hold] }]]
if { $untimed > 0 } {
  utl::error FLW 951 "$untimed of [llength $enables] SCE pins have no setup or hold check from scan_en in shift mode"
}

set sink [open $marker w]
puts $sink "[llength $enables] $worst_setup $worst_hold"
close $sink
