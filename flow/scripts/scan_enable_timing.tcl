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

# Scan enable pins in the fanout of scan_en through its buffer tree: SCE
# of the scan flops and clock gates, and the scan_en pins of hardened
# blocks. The tiles' clock gates at the top take scan_mode on SCE, which
# shift mode holds at 1, so they are not counted.
set block [ord::get_db_block]
set enables {}
set nets [list [[$block findBTerm scan_en] getNet]]
set seen [dict create]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SCE" || ([$master isBlock] && $pin == "scan_en") } {
      lappend enables [get_pins [$inst getName]/$pin]
    } elseif { [string match {sg13g2_buf_*} [$master getName]]
               || [string match {sg13g2_inv_*} [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
if { [llength $enables] == 0 } {
  utl::error FLW 950 "no SCE or scan_en pin in the fanout of scan_en in $stage"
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
puts [format "SCAN ENABLE %s: %d scan enable pins, %d untimed, worst setup %s, worst hold %s" \
  $stage [llength $enables] $untimed \
  [expr { $untimed == [llength $enables] ? "none" : [format %.3f $worst_setup] }] \
  [expr { $untimed == [llength $enables] ? "none" : [format %.3f $worst_hold] }]]
if { $untimed > 0 } {
  utl::error FLW 951 "$untimed of [llength $enables] scan enable pins have no setup or hold check from scan_en in shift mode"
}

set sink [open $marker w]
puts $sink "[llength $enables] $worst_setup $worst_hold"
close $sink
