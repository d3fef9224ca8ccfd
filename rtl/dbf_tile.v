// ----------------------------------------------------------------------------
// dbf_tile.v : one subarray tile of the beamformer
// ----------------------------------------------------------------------------

module dbf_tile #(
    parameter FIR_TAPS = 4
) (
    input  wire        clk_tile,
    input  wire        rst_n,
    input  wire [31:0] elem_i,
    input  wire [31:0] elem_q,
    output wire [15:0] sum_i,
    output wire [15:0] sum_q,
    input  wire        acc_sel,
    input  wire [1:0]  acc_op,
    input  wire [7:0]  acc_index,
    input  wire        acc_half,
    input  wire [31:0] acc_wdata,
    input  wire [3:0]  acc_wstrb,
    output wire [31:0] acc_rdata,
    input  wire        apply,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,
    input  wire        scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire        scan_out
);

    wire [63:0] active;
    wire [63:0] active_next;
    wire [15:0] weighted_i;
    wire [15:0] weighted_q;
    wire [31:0] delayed;
    wire [28:0] filtered_i;
    wire [28:0] filtered_q;

    reg         apply_taken;

    // chain is stitched after synthesis
    assign scan_out = 1'b0;

    // ------------------------------------------------------------------------
    // Apply input
    // ------------------------------------------------------------------------

    // The top sends apply one cycle before the apply cycle, so the long
    // spine wire ends on this register and not on the state muxes.
    always @(posedge clk_tile or negedge rst_n) begin
        if (!rst_n) begin
            apply_taken <= 1'b0;
        end else begin
            apply_taken <= apply;
        end
    end

    // ------------------------------------------------------------------------
    // Beam state
    // ------------------------------------------------------------------------

    dbf_tile_state u_state (
        .clk         (clk_tile),
        .rst_n       (rst_n),
        .acc_sel     (acc_sel),
        .acc_op      (acc_op),
        .acc_index   (acc_index),
        .acc_half    (acc_half),
        .acc_wdata   (acc_wdata),
        .acc_wstrb   (acc_wstrb),
        .acc_rdata   (acc_rdata),
        .apply       (apply_taken),
        .active      (active),
        .active_next (active_next)
    );

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    dbf_tile_weight u_weight (
        .clk        (clk_tile),
        .rst_n      (rst_n),
        .elem_i     (elem_i),
        .elem_q     (elem_q),
        .weights    (active[47:0]),
        .weighted_i (weighted_i),
        .weighted_q (weighted_q)
    );

    dbf_tile_delay u_delay (
        .clk        (clk_tile),
        .rst_n      (rst_n),
        .weighted   ({weighted_i, weighted_q}),
        .delay      (active[55:48]),
        .delay_next (active_next[55:48]),
        .delayed    (delayed)
    );

    dbf_tile_fir #(
        .TAPS (FIR_TAPS)
    ) u_fir (
        .clk        (clk_tile),
        .rst_n      (rst_n),
        .delayed    (delayed),
        .phase_next (active_next[59:56]),
        .filtered_i (filtered_i),
        .filtered_q (filtered_q)
    );

    dbf_tile_gain u_gain (
        .clk        (clk_tile),
        .rst_n      (rst_n),
        .filtered_i (filtered_i),
        .filtered_q (filtered_q),
        .gain       (active[63:60]),
        .sum_i      (sum_i),
        .sum_q      (sum_q)
    );

endmodule
