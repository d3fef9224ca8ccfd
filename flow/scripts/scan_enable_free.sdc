# ----------------------------------------------------------------------------
# scan_enable_free.sdc : committed constraints with scan_en left free
# ----------------------------------------------------------------------------

source $::env(MODE_SDC)

# The committed SDC holds scan_en by case analysis, so the flow would leave
# its net unbuffered (a 38.8 ns slew on the tile's SCE pins) and the shift
# paths without hold repair. In the flow it switches, timed from the level's
# sample clock at half the period like the scan ports.
set scan_clock [get_clocks -quiet clk_tile]
if { [llength $scan_clock] == 0 } {
  set scan_clock [get_clocks clk_sample]
}
unset_case_analysis [get_ports scan_en]
set_input_delay -clock $scan_clock [expr { 0.5 * [get_property $scan_clock period] }] \
  [get_ports scan_en]
