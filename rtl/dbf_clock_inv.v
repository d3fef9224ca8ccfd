// ----------------------------------------------------------------------------
// dbf_clock_inv.v : clock inverter for falling-edge samplers
// ----------------------------------------------------------------------------

module dbf_clock_inv (
    input  wire clk_in,
    input  wire test_mode,
    output wire clk_out
);

    // Passes the clock uninverted in test mode, so that the sampler's flops
    // shift on the same edge as the rest of their scan chain. The exclusive
    // OR is a weak cell, and alone it gave its clock pins 421 ps of slew
    // (run 040), so a strong inverter after it drives them. An inverter is
    // kept by the flow, where a buffer after the gate would be removed with
    // the buffers of synthesis.
    wire clk_mid;

    sg13g2_xor2_1 u_xor (
        .A (clk_in),
        .B (test_mode),
        .X (clk_mid)
    );

    sg13g2_inv_4 u_inv (
        .A (clk_mid),
        .Y (clk_out)
    );

endmodule
