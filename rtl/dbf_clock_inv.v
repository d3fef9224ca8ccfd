// ----------------------------------------------------------------------------
// dbf_clock_inv.v : clock inverter for falling-edge samplers
// ----------------------------------------------------------------------------

module dbf_clock_inv (
    input  wire clk_in,
    input  wire test_mode,
    output wire clk_out
);

    // Passes the clock uninverted in test mode, so that the sampler's flops
    // shift on the same edge as the rest of their scan chain
    sg13g2_xnor2_1 u_inv (
        .A (clk_in),
        .B (test_mode),
        .Y (clk_out)
    );

endmodule
