# ----------------------------------------------------------------------------
# dbf_tile.sdc : tile partition constraints, func and shift modes
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "dbf_tile.sdc: unknown mode $mode"
}

set sample_period 7.407
set scan_period   40.0

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "func"} {
    create_clock -name clk_tile -period $sample_period [get_ports clk_tile]
} else {
    create_clock -name clk_tile -period $scan_period [get_ports clk_tile]
}

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
set_timing_derate     -early 0.95
set_timing_derate     -late  1.05

# ============================================================================
# Test mode
# ============================================================================

if {$mode eq "func"} {
    # scan_en low keeps the scan flops and clock gates on their functional inputs.
    set_case_analysis 0 [get_ports scan_en]
}
# In shift mode scan_en is a timed input (shift-mode budgets below): it
# switches between shift and capture, so its paths to the scan flops' SE
# pins and the clock gates' SCE pins are checked for setup and hold.

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

source /opt/signoff/sdc.tcl
set tile_arrival [at_mean_arrival clk_tile]

# Ports by interface
set elem_ports   [get_ports {elem_i* elem_q*}]
set access_ports [get_ports {acc_sel acc_op* acc_index* acc_half acc_wdata* acc_wstrb* apply}]
set sum_ports    [get_ports {sum_i* sum_q*}]
set rdata_ports  [get_ports acc_rdata*]
set reset_port   [get_ports rst_n]

# ============================================================================
# Port budgets, func mode
# ============================================================================

# Each budget is the top's share of the cycle, from these slow-corner
# figures (ns). The top's registers are balanced to the tile's mean clock
# arrival, so every budget counts from it and each minimum is 0.
#   flop clock to Q             0.32
#   sg13g2_buf_4                0.17
#   mux2                        0.30
#   or4                         0.45
#   flop setup                  0.25
#   buffered wire, per mm       0.6

if {$mode eq "func"} {

    # Elements: the top's 2.6 ns port budget plus 0.4 ns for the port
    # buffer and the run of under 0.1 mm from the west edge to the tile
    set_input_delay {*}$tile_arrival -max 3.0 $elem_ports
    set_input_delay {*}$tile_arrival -min 0.0 $elem_ports

    # Access port and apply: launched in the north band, 0.32 ns to Q and
    # up to 2.8 mm along the band and down the spine to tile 3 (1.7 ns),
    # 2.0 ns in all, with 1.0 ns for the fanout to four tiles
    set_input_delay {*}$tile_arrival -max 3.0 $access_ports
    set_input_delay {*}$tile_arrival -min 0.0 $access_ports

    # Reset release: the tile's synchronizer in the spine (0.32 ns), its
    # scan bypass mux (0.30 ns) and under 0.3 mm to the east pin (0.18 ns),
    # 0.8 ns in all, with 0.7 ns to spare
    set_input_delay {*}$tile_arrival -max 1.5 $reset_port
    set_input_delay {*}$tile_arrival -min 0.0 $reset_port

    # Tile sum: under 0.3 mm to the tile sample register in the spine
    # (0.18 ns), its term gate (0.30 ns) and setup (0.25 ns), 0.73 ns in
    # all, with 0.77 ns to spare
    set_output_delay {*}$tile_arrival -max 1.5 $sum_ports
    set_output_delay {*}$tile_arrival -min 0.0 $sum_ports

    # Read data: 2.8 mm back to the access engine (1.7 ns), the OR of the
    # four tiles (0.45 ns), the read mux (0.30 ns) and setup (0.25 ns),
    # 2.7 ns in all, with 0.8 ns to spare
    set_output_delay {*}$tile_arrival -max 3.5 $rdata_ports
    set_output_delay {*}$tile_arrival -min 0.0 $rdata_ports

    # Scan ports: the chain ends are plain registers here, timed at half
    # the period as in shift
    set half [expr {0.5 * $sample_period}]
    set_input_delay  {*}$tile_arrival -max $half [get_ports scan_in]
    set_input_delay  {*}$tile_arrival -min 0.0   [get_ports scan_in]
    set_output_delay {*}$tile_arrival -max $half [get_ports scan_out]
    set_output_delay {*}$tile_arrival -min 0.0   [get_ports scan_out]
}

# ============================================================================
# Port budgets, shift mode
# ============================================================================

if {$mode eq "shift"} {
    set half_scan     [expr {0.5 * $scan_period}]
    set shift_inputs  [concat $elem_ports $access_ports $reset_port [get_ports {scan_in scan_en}]]
    set shift_outputs [concat $sum_ports $rdata_ports [get_ports scan_out]]
    set_input_delay  {*}$tile_arrival -max $half_scan $shift_inputs
    set_input_delay  {*}$tile_arrival -min 0.0        $shift_inputs
    set_output_delay {*}$tile_arrival -max $half_scan $shift_outputs
    set_output_delay {*}$tile_arrival -min 0.0        $shift_outputs
}
