// ----------------------------------------------------------------------------
// dbf_sram_dp256x32.v : two-port 256x32 SRAM, write A, read B
// ----------------------------------------------------------------------------

module dbf_sram_dp256x32 (
    input  wire        clk_write,
    input  wire        write_enable,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        clk_read,
    input  wire        read_enable,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data
);

    wire [31:0] unused_a_dout;

    // DLY tied high as the macro's datasheet requires; BIST ports held off
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk_write),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk_read),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
