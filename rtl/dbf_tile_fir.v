// ----------------------------------------------------------------------------
// dbf_tile_fir.v : polyphase fractional-delay FIR
// ----------------------------------------------------------------------------

module dbf_tile_fir #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] delayed,
    input  wire [3:0]  phase_next,
    output reg  [28:0] filtered_i,
    output reg  [28:0] filtered_q
);

    localparam CENTRE = (TAPS - 1) / 2;

    wire [10*TAPS-1:0] coeff_next;
    wire [32*TAPS-1:0] tap;
    wire [29*TAPS-1:0] products_i;
    wire [29*TAPS-1:0] products_q;

    genvar k;

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    // The set for the next cycle's phase is looked up and registered a cycle
    // ahead, which keeps the table out of the multiplier path.
    dbf_fir_coeff #(
        .TAPS (TAPS)
    ) u_coeff (
        .phase (phase_next),
        .coeff (coeff_next)
    );

    // ------------------------------------------------------------------------
    // Taps and products
    // ------------------------------------------------------------------------

    assign tap[31:0] = delayed;

    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_tap
            reg  signed [9:0]  coeff_tap;
            reg  signed [25:0] product_i;
            reg  signed [25:0] product_q;
            wire signed [15:0] sample_i;
            wire signed [15:0] sample_q;

            // reset to set 0, the phase of a cleared state
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    coeff_tap <= (k == CENTRE) ? 10'sd256 : 10'sd0;
                end else begin
                    coeff_tap <= coeff_next[10*k+9:10*k];
                end
            end

            // delay register
            if (k > 0) begin : g_delay
                reg [31:0] sample;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        sample <= 32'd0;
                    end else begin
                        sample <= tap[32*k-1:32*(k-1)];
                    end
                end

                assign tap[32*k+31:32*k] = sample;
            end

            assign sample_i = tap[32*k+31:32*k+16];
            assign sample_q = tap[32*k+15:32*k];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_i <= 26'sd0;
                    product_q <= 26'sd0;
                end else begin
                    product_i <= coeff_tap * sample_i;
                    product_q <= coeff_tap * sample_q;
                end
            end

            assign products_i[29*k+28:29*k] = {{3{product_i[25]}}, product_i};
            assign products_q[29*k+28:29*k] = {{3{product_q[25]}}, product_q};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sum of products
    // ------------------------------------------------------------------------

    reg [28:0] total_i;
    reg [28:0] total_q;
    integer    j;

    always @(*) begin
        total_i = 29'd0;
        total_q = 29'd0;
        for (j = 0; j < TAPS; j = j + 1) begin
            total_i = total_i + products_i[29*j+:29];
            total_q = total_q + products_q[29*j+:29];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filtered_i <= 29'd0;
            filtered_q <= 29'd0;
        end else begin
            filtered_i <= total_i;
            filtered_q <= total_q;
        end
    end

endmodule
