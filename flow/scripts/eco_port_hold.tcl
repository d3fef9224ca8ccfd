# ----------------------------------------------------------------------------
# eco_port_hold.tcl : hold slack of named ports and register inputs, one
# corner loaded
# ----------------------------------------------------------------------------
#
# The top's ECO round repairs in func mode with both corners loaded, so it
# cannot judge two kinds of hold:
# - shift mode, which no round after routing repairs: the scan outputs,
#   which the clock tree stage's repair keeps 0.15 ns above zero on
#   placement estimates, read -0.0008 ns at scan_out[4] on sign-off's
#   extraction of run 047, and a register input inside the cascade block
#   read -0.016 ns (u_casc.parity in run 051);
# - the outputs timed against a forwarded clock, whose latency mixes the
#   corners in one session (the beam outputs, -0.041 ns at the fast corner
#   in run 051, design review L18).
# This session, run by the ECO round with the fast corner alone
# (CORNERS=fast) in the mode ECO_PORT_MODE on sign-off's extraction, writes
# to ECO_PORT_HOLD_OUT one line "port|pin NAME SLACK TARGET STEP" for
# - each port named by ECO_PORT_HOLD, with ECO_PORT_HOLD_TARGET;
# - where ECO_PIN_HOLD_TRIGGER is set, each register data, scan or reset
#   input (hold or removal), and each hardened block's input pin, whose
#   slack lies below it, with ECO_PIN_HOLD_TARGET; the data input of a
#   synchronizer's later stage is left out (design review L4: the net
#   between the stages stays free of repair), and so are enable and
#   clock-gate pins; the removal of rst_n into u_reset.u_sync_sample.stage1
#   read +0.019 ns in run 051's whole run and -0.094 ns in its flat timing;
# for chain_buffers.tcl's port_hold_cells to read. A port with no timed
# path stops it.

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

set step $::env(ECO_PORT_HOLD_STEP)
set out [open $::env(ECO_PORT_HOLD_OUT) w]
set ports 0
if { [info exists ::env(ECO_PORT_HOLD)] && $::env(ECO_PORT_HOLD) != "" } {
  foreach port [get_ports $::env(ECO_PORT_HOLD)] {
    set name [get_name $port]
    set paths [find_timing_paths -path_delay min -to $port]
    if { [llength $paths] == 0 } {
      utl::error FLW 918 "no hold path to $name in $::env(ECO_PORT_MODE) mode"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $out "port $name $slack $::env(ECO_PORT_HOLD_TARGET) $step"
    utl::info FLW 919 "$name: $::env(ECO_PORT_MODE) hold slack $slack ns (fast corner alone)"
    incr ports
  }
  if { $ports == 0 } {
    utl::error FLW 918 "no port matches $::env(ECO_PORT_HOLD)"
  }
}

set pins 0
if { [info exists ::env(ECO_PIN_HOLD_TRIGGER)] && $::env(ECO_PIN_HOLD_TRIGGER) != "" } {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_PIN_HOLD_TRIGGER)]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if { [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || $iterm == "" } {
      utl::error FLW 889 "no database pin for [get_full_name $pin]"
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set name "[$inst getName]/$mterm"
    set block_pin [[$inst getMaster] isBlock]
    set reset_pin [expr { [lsearch -exact {RESET_B SET_B} $mterm] >= 0 }]
    if { !$block_pin && !$reset_pin && [lsearch -exact {D SCD} $mterm] < 0 } {
      utl::info FLW 877 "$name: hold slack $slack ns, not a data or reset input, left to sign-off"
      continue
    }
    # The net between a synchronizer's stages stays free of repair (design
    # review L4); the first stage's own data and scan inputs may take cells
    if { !$reset_pin && [string match *u_sync* [$inst getName]] && ![string match *.stage1* [$inst getName]] } {
      utl::info FLW 877 "$name: hold slack $slack ns, a later synchronizer stage's data input, left to sign-off"
      continue
    }
    puts $out "pin $name $slack $::env(ECO_PIN_HOLD_TARGET) $step"
    utl::info FLW 878 "$name: $::env(ECO_PORT_MODE) hold slack $slack ns (fast corner alone)"
    incr pins
  }
}
close $out
utl::info FLW 879 "$ports ports and $pins register inputs read in $::env(ECO_PORT_MODE) mode"
