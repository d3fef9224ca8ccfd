// ----------------------------------------------------------------------------
// dbf_beam_sum.v : tile scale, pair sums and cascade sum
// ----------------------------------------------------------------------------

module dbf_beam_sum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] tile_sum_i,
    input  wire [63:0] tile_sum_q,
    input  wire [3:0]  term,
    input  wire [31:0] scale,
    input  wire [31:0] cascade_term,
    input  wire        cascade_strobe,
    output reg  [15:0] beam_i,
    output reg  [15:0] beam_q,
    output reg         beam_valid,
    output reg         beam_strobe
);

    // ------------------------------------------------------------------------
    // Tile sample and scale
    // ------------------------------------------------------------------------

    wire [95:0] scaled_i;
    wire [95:0] scaled_q;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile
            reg  signed [15:0] ts_i;
            reg  signed [15:0] ts_q;
            reg  signed [23:0] sc_i;
            reg  signed [23:0] sc_q;
            reg         [7:0]  scale_held;
            wire signed [8:0]  scale_value;

            // Scale is unsigned, so it is widened with a zero sign bit
            assign scale_value = {1'b0, scale_held};

            // TILE_SCALE lives in the north band on clk_cfg. A clk_sample copy
            // beside each tile keeps that long wire off the multiplier path.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    scale_held <= 8'd128;
                end else begin
                    scale_held <= scale[8*t+7:8*t];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ts_i <= 16'sd0;
                    ts_q <= 16'sd0;
                    sc_i <= 24'sd0;
                    sc_q <= 24'sd0;
                end else begin
                    ts_i <= term[t] ? tile_sum_i[16*t+15:16*t] : 16'sd0;
                    ts_q <= term[t] ? tile_sum_q[16*t+15:16*t] : 16'sd0;
                    sc_i <= ts_i * scale_value;
                    sc_q <= ts_q * scale_value;
                end
            end

            assign scaled_i[24*t+23:24*t] = sc_i;
            assign scaled_q[24*t+23:24*t] = sc_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pair sums, transit and cascade sum
    // ------------------------------------------------------------------------

    reg  [24:0] p01_i;
    reg  [24:0] p01_q;
    reg  [24:0] p23_i;
    reg  [24:0] p23_q;
    reg  [24:0] t01_i;
    reg  [24:0] t01_q;
    reg  [24:0] t23_i;
    reg  [24:0] t23_q;
    reg  [26:0] zs_i;
    reg  [26:0] zs_q;
    reg         strobe_zs;

    wire [24:0] sc0_i = {scaled_i[23], scaled_i[23:0]};
    wire [24:0] sc1_i = {scaled_i[47], scaled_i[47:24]};
    wire [24:0] sc2_i = {scaled_i[71], scaled_i[71:48]};
    wire [24:0] sc3_i = {scaled_i[95], scaled_i[95:72]};
    wire [24:0] sc0_q = {scaled_q[23], scaled_q[23:0]};
    wire [24:0] sc1_q = {scaled_q[47], scaled_q[47:24]};
    wire [24:0] sc2_q = {scaled_q[71], scaled_q[71:48]};
    wire [24:0] sc3_q = {scaled_q[95], scaled_q[95:72]};

    wire [26:0] cascade_i = {{4{cascade_term[31]}}, cascade_term[31:16], 7'd0};
    wire [26:0] cascade_q = {{4{cascade_term[15]}}, cascade_term[15:0], 7'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p01_i     <= 25'd0;
            p01_q     <= 25'd0;
            p23_i     <= 25'd0;
            p23_q     <= 25'd0;
            t01_i     <= 25'd0;
            t01_q     <= 25'd0;
            t23_i     <= 25'd0;
            t23_q     <= 25'd0;
            zs_i      <= 27'd0;
            zs_q      <= 27'd0;
            strobe_zs <= 1'b0;
        end else begin
            p01_i     <= sc0_i + sc1_i;
            p01_q     <= sc0_q + sc1_q;
            p23_i     <= sc2_i + sc3_i;
            p23_q     <= sc2_q + sc3_q;

            t01_i     <= p01_i;
            t01_q     <= p01_q;
            t23_i     <= p23_i;
            t23_q     <= p23_q;

            zs_i      <= {{2{t01_i[24]}}, t01_i} + {{2{t23_i[24]}}, t23_i} + cascade_i;
            zs_q      <= {{2{t01_q[24]}}, t01_q} + {{2{t23_q[24]}}, t23_q} + cascade_q;
            strobe_zs <= cascade_strobe;
        end
    end

    // ------------------------------------------------------------------------
    // Round, saturate and beam register
    // ------------------------------------------------------------------------

    // Adding 64 and shifting by 7 equals adding bit 6 to the shifted value,
    // which keeps the adder at 20 bits.
    wire [19:0] rounded_i = zs_i[26:7] + {19'd0, zs_i[6]};
    wire [19:0] rounded_q = zs_q[26:7] + {19'd0, zs_q[6]};

    wire        fits_i = (rounded_i[19:15] == {5{rounded_i[15]}});
    wire        fits_q = (rounded_q[19:15] == {5{rounded_q[15]}});

    wire [15:0] limit_i = rounded_i[19] ? 16'h8000 : 16'h7FFF;
    wire [15:0] limit_q = rounded_q[19] ? 16'h8000 : 16'h7FFF;

    // Beam valid after the pipeline fills
    reg [4:0] fill_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_i      <= 16'd0;
            beam_q      <= 16'd0;
            beam_strobe <= 1'b0;
            beam_valid  <= 1'b0;
            fill_count  <= 5'd0;
        end else begin
            beam_i      <= fits_i ? rounded_i[15:0] : limit_i;
            beam_q      <= fits_q ? rounded_q[15:0] : limit_q;
            beam_strobe <= strobe_zs;

            if (!beam_valid) begin
                fill_count <= fill_count + 5'd1;
            end
            if (fill_count == 5'd16) begin
                beam_valid <= 1'b1;
            end
        end
    end

endmodule
