// ----------------------------------------------------------------------------
// dbf_tile_gain.v : tile gain, rounding and output register
// ----------------------------------------------------------------------------

module dbf_tile_gain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [28:0] filtered_i,
    input  wire [28:0] filtered_q,
    input  wire [3:0]  gain,
    output reg  [15:0] sum_i,
    output reg  [15:0] sum_q
);

    reg  signed [32:0] scaled_i;
    reg  signed [32:0] scaled_q;
    wire signed [33:0] rounded_i;
    wire signed [33:0] rounded_q;

    // ------------------------------------------------------------------------
    // Gain
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_i <= 33'sd0;
            scaled_q <= 33'sd0;
        end else begin
            scaled_i <= $signed(filtered_i) * $signed({1'b0, gain});
            scaled_q <= $signed(filtered_q) * $signed({1'b0, gain});
        end
    end

    // ------------------------------------------------------------------------
    // Round, saturate and register
    // ------------------------------------------------------------------------

    function [15:0] saturate;
        input signed [22:0] value;
        begin
            if (value > 23'sd32767)
                saturate = 16'h7fff;
            else if (value < -23'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    assign rounded_i = scaled_i + 34'sd1024;
    assign rounded_q = scaled_q + 34'sd1024;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 16'd0;
            sum_q <= 16'd0;
        end else begin
            sum_i <= saturate(rounded_i[33:11]);
            sum_q <= saturate(rounded_q[33:11]);
        end
    end

endmodule
