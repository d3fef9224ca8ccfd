# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis with clock-gate inference
# ----------------------------------------------------------------------------

# Registers that share an enable get one test-enable gate ahead of flop
# mapping. The stock script runs dfflibmap by name, so the pass is wrapped
# here, and yosys -import keeps this definition. SCE is tied low until the
# scan hook moves it to scan_en.
proc dfflibmap { args } {
  yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
