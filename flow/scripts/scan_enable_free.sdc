# ----------------------------------------------------------------------------
# scan_enable_free.sdc : committed constraints with scan_en left free
# ----------------------------------------------------------------------------

source $::env(MODE_SDC)

# The committed SDC holds scan_en low by case analysis in func mode, the
# mode that the flow times, so the flow would leave its net unbuffered (a
# 38.8 ns slew on the tile's SCE pins) and the shift paths without hold
# repair. In the flow it switches, timed from the mean arrival of the
# level's sample clock with a maximum of half the period and a minimum of
# 0, as sign-off times it from the mean clk_scan arrival in shift mode.
set scan_clock [get_clocks -quiet clk_tile]
if { [llength $scan_clock] == 0 } {
  set scan_clock [get_clocks clk_sample]
}
unset_case_analysis [get_ports scan_en]
set scan_arrival [at_mean_arrival [get_property $scan_clock name]]
set_input_delay {*}$scan_arrival -max [expr { 0.5 * [get_property $scan_clock period] }] \
  [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports scan_en]
