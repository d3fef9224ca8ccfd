// ----------------------------------------------------------------------------
// tile_ctrl_miter.sv : dbf_tile_ctrl against a changed copy, every output
// ----------------------------------------------------------------------------
//
// Used by tests/test_mutant_reset.sh. Both copies see the same free inputs;
// rst_n is low in the first cycle and free afterwards, and every register
// starts at any value, so a reset in the middle of a restart is included.
// The proof holds when every output of the two copies agrees in every cycle.

module tile_ctrl_miter (
    input wire clk,
    input wire rst_n,
    input wire run,
    input wire reset_request,
    input wire commit,
    input wire committed,
    input wire apply,
    input wire reload,
    input wire bus_select,
    input wire grant_active,
    input wire grant_shadow
);

    wire [9:0] out_rtl;
    wire [9:0] out_changed;

    dbf_tile_ctrl u_rtl (
        .clk (clk), .rst_n (rst_n), .run (run), .reset_request (reset_request),
        .commit (commit), .committed (committed), .apply (apply), .reload (reload),
        .bus_select (bus_select), .grant_active (grant_active), .grant_shadow (grant_shadow),
        .gate_en (out_rtl[0]), .reset_n (out_rtl[1]), .term (out_rtl[2]),
        .active_request (out_rtl[3]), .shadow_request (out_rtl[4]), .accessible (out_rtl[5]),
        .member (out_rtl[6]), .in_step (out_rtl[7]), .holding (out_rtl[8]), .busy (out_rtl[9])
    );

    dbf_tile_ctrl_changed u_changed (
        .clk (clk), .rst_n (rst_n), .run (run), .reset_request (reset_request),
        .commit (commit), .committed (committed), .apply (apply), .reload (reload),
        .bus_select (bus_select), .grant_active (grant_active), .grant_shadow (grant_shadow),
        .gate_en (out_changed[0]), .reset_n (out_changed[1]), .term (out_changed[2]),
        .active_request (out_changed[3]), .shadow_request (out_changed[4]),
        .accessible (out_changed[5]), .member (out_changed[6]), .in_step (out_changed[7]),
        .holding (out_changed[8]), .busy (out_changed[9])
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
        assert (out_rtl == out_changed);
    end

endmodule
