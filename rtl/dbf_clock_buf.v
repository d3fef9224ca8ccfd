// ----------------------------------------------------------------------------
// dbf_clock_buf.v : clock buffer for generated and forwarded clocks
// ----------------------------------------------------------------------------

module dbf_clock_buf (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_buf_4 u_buf (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
