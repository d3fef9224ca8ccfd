// ----------------------------------------------------------------------------
// dbf_sram_sp256x64.v : single-port 256x64 SRAM with bit mask
// ----------------------------------------------------------------------------

module dbf_sram_sp256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

    // DLY tied high as the macro's datasheet requires; BIST ports held off
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
