// ----------------------------------------------------------------------------
// dbf_casc_flags.v : strobe and lap flags beside the cascade SRAM
// ----------------------------------------------------------------------------

module dbf_casc_flags (
    input  wire       clk_write,
    input  wire       rst_n_write,
    input  wire       write_enable,
    input  wire [7:0] write_addr,
    input  wire [1:0] write_data,
    input  wire       clk_read,
    input  wire       rst_n_read,
    input  wire [7:0] read_addr,
    output reg  [1:0] read_data
);

    wire [511:0] flag_bits;

    // Flop array, one entry per SRAM word
    genvar entry;
    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : g_entry
            localparam [7:0] INDEX = entry;

            reg [1:0] stored;

            always @(posedge clk_write or negedge rst_n_write) begin
                if (!rst_n_write) begin
                    stored <= 2'b00;
                end else if (write_enable && (write_addr == INDEX)) begin
                    stored <= write_data;
                end
            end

            assign flag_bits[2*entry+1:2*entry] = stored;
        end
    endgenerate

    // Read register, timed like the macro output
    always @(posedge clk_read or negedge rst_n_read) begin
        if (!rst_n_read) begin
            read_data <= 2'b00;
        end else begin
            read_data <= flag_bits[2*read_addr +: 2];
        end
    end

endmodule
