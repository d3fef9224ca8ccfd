# ----------------------------------------------------------------------------
# scan_enable_free_top.sdc : top constraints with scan_en left free
# ----------------------------------------------------------------------------

source $::env(MODE_SDC)

# As scan_enable_free.sdc does for the tile, scan_en is freed in func mode,
# the mode that the flow times, so that its net is buffered and its hold
# repaired (minimum 0 from the mean clk_sample arrival, as sign-off times it
# from the mean clk_scan arrival in shift mode). Its maximum is 0 here, not
# half the period: the tiles' views take about half the period for their
# own scan_en trees (setup required 3.4 ns after the clock at the tile pins),
# so the top's tree gets the rest. Sign-off's budget of half the 40 ns scan
# period is met with room whenever this one is.
unset_case_analysis [get_ports scan_en]
set scan_arrival [at_mean_arrival clk_sample]
set_input_delay {*}$scan_arrival -max 0.0 [get_ports scan_en]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports scan_en]

# The falling-edge samplers of the cascade are clocked uninverted in test
# mode, where sign-off times their SCE pins; in func mode scan_en is
# constant, so the half-cycle check against the falling edge is not repaired.
set_false_path -from [get_ports scan_en] -fall_to [get_clocks clk_sample]
