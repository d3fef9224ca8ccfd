# ----------------------------------------------------------------------------
# covey_dbf.sdc : top-level constraints, func and shift modes
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "covey_dbf.sdc: unknown mode $mode"
}

set sample_period 7.407
set scan_period   40.0
set crossing_ns   7.4

# A flat netlist names inner instances with dots (u_clock.u_cfg_gate.u_buf),
# a linked hierarchical one with slashes, so both spellings are tried.
proc inner_pin {path} {
    set pins [get_pins -quiet $path]
    if {[llength $pins] == 0} {
        set instance [string map {/ .} [file dirname $path]]
        set pins [get_pins -quiet $instance/[file tail $path]]
    }
    if {[llength $pins] == 0} {
        error "covey_dbf.sdc: no pin $path"
    }
    return $pins
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {

    # Sample root
    create_clock -name clk_sample -period $sample_period [get_ports clk_sample]

    # Tile branches, one clock per gate so that each tile reports apart
    foreach tile {0 1 2 3} {
        create_generated_clock -name clk_tile$tile -source [get_ports clk_sample] -master_clock clk_sample -divide_by 1 [inner_pin u_clock/u_gate_tile$tile/u_gate/GCLK]
    }

    # Configuration clock, defined on the buffer after the divider register
    # because a clock on the register output stops the tree builder
    create_generated_clock -name clk_cfg -source [get_ports clk_sample] -master_clock clk_sample -divide_by 2 [inner_pin u_clock/u_cfg_gate/u_buf/X]

    # Forwarded clocks at their output ports
    create_generated_clock -name clk_cfg_out -source [inner_pin u_clock/u_cfg_gate/u_buf/X] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg]
    create_generated_clock -name clk_beam -source [get_ports clk_sample] -master_clock clk_sample -divide_by 1 [get_ports clk_beam]

    # Cascade clock, unrelated in phase to clk_sample
    create_clock -name clk_casc -period $sample_period [get_ports clk_casc]

} else {

    # Scan clock, which every test multiplexer selects
    create_clock -name clk_scan -period $scan_period [get_ports clk_scan]

    # Forwarded clock ports carry clk_scan while shifting
    create_generated_clock -name clk_cfg_out -source [get_ports clk_scan] -master_clock clk_scan -divide_by 1 [get_ports clk_cfg]
    create_generated_clock -name clk_beam -source [get_ports clk_scan] -master_clock clk_scan -divide_by 1 [get_ports clk_beam]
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
    # scan_mode low selects the functional clocks at the test multiplexers
    # and takes every domain's reset from its synchronizer.
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en low keeps the scan flops on their functional data.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_mode high selects clk_scan everywhere, forces the clock gates
    # open and takes every reset straight from rst_n.
    set_case_analysis 1 [get_ports scan_mode]
    # scan_en is left free: it switches between shift and capture, so it is
    # a timed input with the shift budgets below, and both the shift paths
    # and the functional paths that a capture clocks from clk_scan are timed.
}

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

source /opt/signoff/sdc.tcl

# Ports by interface
set elem_ports   [get_ports {elem_i* elem_q*}]
set casc_ports   [get_ports {casc_i* casc_q* casc_valid casc_strobe}]
set beam_ports   [get_ports {beam_i* beam_q* beam_valid beam_strobe}]
set axi_inputs   [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs  [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# ============================================================================
# Port budgets, func mode
# ============================================================================

if {$mode eq "func"} {

    # Element inputs, west edge
    set sample_arrival [at_mean_arrival clk_sample]
    set_input_delay {*}$sample_arrival -max 2.6 $elem_ports
    set_input_delay {*}$sample_arrival -min 0.0 $elem_ports

    # Cascade inputs, against clk_casc at its pin
    set_input_delay -clock clk_casc -max 3.7 $casc_ports
    set_input_delay -clock clk_casc -min 0.0 $casc_ports

    # Beam outputs, against the forwarded clk_beam
    set_output_delay -clock clk_beam -max 3.3 $beam_ports
    set_output_delay -clock clk_beam -min 0.0 $beam_ports

    # AXI4-Lite, against the forwarded clk_cfg
    set_input_delay  -clock clk_cfg_out -max 8.1 $axi_inputs
    set_input_delay  -clock clk_cfg_out -min 0.0 $axi_inputs
    set_output_delay -clock clk_cfg_out -max 8.1 $axi_outputs
    set_output_delay -clock clk_cfg_out -min 0.0 $axi_outputs

    # Scan ports: chain ends are plain registers of their own domain here,
    # timed at half that clock's period
    set cfg_period [expr {2 * $sample_period}]
    set chains [list \
        0 clk_sample $sample_period \
        1 clk_tile0  $sample_period \
        2 clk_tile1  $sample_period \
        3 clk_tile2  $sample_period \
        4 clk_tile3  $sample_period \
        5 clk_cfg    $cfg_period    \
        6 clk_casc   $sample_period ]
    foreach {chain clock period} $chains {
        set arrival [at_mean_arrival $clock]
        set half    [expr {0.5 * $period}]
        set_input_delay  {*}$arrival -max $half [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$arrival -min 0.0   [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$arrival -max $half [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$arrival -min 0.0   [get_ports "scan_out\[$chain\]"]
    }
}

# ============================================================================
# Port budgets, shift mode
# ============================================================================

if {$mode eq "shift"} {
    set scan_arrival [at_mean_arrival clk_scan]
    set half_scan    [expr {0.5 * $scan_period}]
    set shift_inputs  [concat $elem_ports $casc_ports $axi_inputs [get_ports {scan_in* scan_en}]]
    set shift_outputs [concat $beam_ports $axi_outputs [get_ports scan_out*]]
    set_input_delay  {*}$scan_arrival -max $half_scan $shift_inputs
    set_input_delay  {*}$scan_arrival -min 0.0        $shift_inputs
    set_output_delay {*}$scan_arrival -max $half_scan $shift_outputs
    set_output_delay {*}$scan_arrival -min 0.0        $shift_outputs
}

# ============================================================================
# Asynchronous reset
# ============================================================================

# Func mode: bound rst_n to one sample period and drop its removal check,
# because it is asserted asynchronously and released through each domain's
# own synchronizer.
if {$mode eq "func"} {
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# Shift mode: rst_n bypasses the synchronizers to every register, and the
# tester drives it in step with clk_scan, so it is a test-port input with
# the shift budget and both recovery and removal are checked.
if {$mode eq "shift"} {
    set_input_delay {*}$scan_arrival -max $half_scan [get_ports rst_n]
    set_input_delay {*}$scan_arrival -min 0.0        [get_ports rst_n]
}

# ============================================================================
# Cascade crossings
# ============================================================================

if {$mode eq "func"} {
    # Bound clk_casc to clk_sample to one period and drop the hold check,
    # because the Gray write count enters a two-flop synchronizer and a flag
    # entry is read at least three cycles after it was written. The bound
    # keeps the Gray bits within one cycle of each other.
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_casc] -to [get_clocks clk_sample]
    set_false_path -hold -from [get_clocks clk_casc] -to [get_clocks clk_sample]

    # Bound the CTRL.CASC_RESET clear of the cascade reset synchronizer and
    # drop its removal check, because it comes from a clk_cfg register,
    # asynchronously to clk_casc, and is released through that synchronizer.
    set_max_delay $crossing_ns -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_casc]
    set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_casc]
}
