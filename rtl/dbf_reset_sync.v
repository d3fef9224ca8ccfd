// ----------------------------------------------------------------------------
// dbf_reset_sync.v : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module dbf_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire clear_n,
    input  wire scan_mode,
    output wire rst_n_out
);

    wire async_n;
    reg  stage1;
    reg  stage2;

    // The control bits are ignored in scan mode, so the synchronizer's own
    // flops shift like any other chain register
    assign async_n = scan_mode ? rst_n : (rst_n & clear_n);

    always @(posedge clk or negedge async_n) begin
        if (!async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In scan mode the domain's reset follows rst_n alone, so shifting never clears it
    assign rst_n_out = scan_mode ? rst_n : stage2;

endmodule
