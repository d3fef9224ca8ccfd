// ----------------------------------------------------------------------------
// dbf_tile_weight.v : element rotation and four-element sum
// ----------------------------------------------------------------------------

module dbf_tile_weight (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] elem_i,
    input  wire [31:0] elem_q,
    input  wire [47:0] weights,
    output reg  [15:0] weighted_i,
    output reg  [15:0] weighted_q
);

    wire [67:0] rotated_i;
    wire [67:0] rotated_q;

    genvar e;

    // ------------------------------------------------------------------------
    // Per-element rotation
    // ------------------------------------------------------------------------

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_element
            wire signed [5:0]  weight_i;
            wire signed [5:0]  weight_q;
            reg  signed [7:0]  element_i;
            reg  signed [7:0]  element_q;
            reg  signed [13:0] product_ii;
            reg  signed [13:0] product_qq;
            reg  signed [13:0] product_iq;
            reg  signed [13:0] product_qi;
            reg  signed [14:0] real_part;
            reg  signed [14:0] imag_part;

            assign weight_i = weights[12*e+5:12*e];
            assign weight_q = weights[12*e+11:12*e+6];

            // input register
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    element_i <= 8'sd0;
                    element_q <= 8'sd0;
                end else begin
                    element_i <= elem_i[8*e+7:8*e];
                    element_q <= elem_q[8*e+7:8*e];
                end
            end

            // partial products
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_ii <= 14'sd0;
                    product_qq <= 14'sd0;
                    product_iq <= 14'sd0;
                    product_qi <= 14'sd0;
                end else begin
                    product_ii <= element_i * weight_i;
                    product_qq <= element_q * weight_q;
                    product_iq <= element_i * weight_q;
                    product_qi <= element_q * weight_i;
                end
            end

            // complex sums
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    real_part <= 15'sd0;
                    imag_part <= 15'sd0;
                end else begin
                    real_part <= product_ii - product_qq;
                    imag_part <= product_iq + product_qi;
                end
            end

            assign rotated_i[17*e+16:17*e] = {{2{real_part[14]}}, real_part};
            assign rotated_q[17*e+16:17*e] = {{2{imag_part[14]}}, imag_part};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Four-element sum, rounded half up
    // ------------------------------------------------------------------------

    wire signed [16:0] total_i;
    wire signed [16:0] total_q;

    assign total_i = rotated_i[16:0] + rotated_i[33:17] + rotated_i[50:34] + rotated_i[67:51] + 17'd1;
    assign total_q = rotated_q[16:0] + rotated_q[33:17] + rotated_q[50:34] + rotated_q[67:51] + 17'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weighted_i <= 16'd0;
            weighted_q <= 16'd0;
        end else begin
            weighted_i <= total_i[16:1];
            weighted_q <= total_q[16:1];
        end
    end

endmodule
