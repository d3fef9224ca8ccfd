# ----------------------------------------------------------------------------
# eco_port_hold.tcl : hold slack of named output ports, one corner loaded
# ----------------------------------------------------------------------------
#
# The top's ECO round repairs in func mode with both corners loaded, and
# shift mode is not repaired after routing. The scan outputs' shift-mode
# hold, which the clock tree stage's repair keeps 0.15 ns above zero on
# placement estimates, read -0.0008 ns at scan_out[4] on sign-off's
# extraction of run 047. This session, run by the ECO round with the fast
# corner alone (CORNERS=fast), writes the hold slack of each port named by
# ECO_PORT_HOLD in the mode ECO_PORT_MODE on sign-off's extraction, one
# "port slack" line each, for eco.tcl to read. A port with no timed path
# stops it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_PORT_MODE)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set spef $::env(ECO_EXTRACTION)/$::env(ECO_SPEF_FAST).spef
if { ![file exists $spef] } {
  utl::error FLW 917 "missing parasitics $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set out [open $::env(RESULTS_DIR)/eco_port_hold.txt w]
foreach port [get_ports $::env(ECO_PORT_HOLD)] {
  set name [get_name $port]
  set paths [find_timing_paths -path_delay min -to $port]
  if { [llength $paths] == 0 } {
    utl::error FLW 918 "no hold path to $name in $::env(ECO_PORT_MODE) mode"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $out "$name $slack"
  utl::info FLW 919 "$name: $::env(ECO_PORT_MODE) hold slack $slack ns (fast corner alone)"
}
close $out
