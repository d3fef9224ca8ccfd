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

    // Two-stage read, timed like the macro's output register: sixteen groups
    // are narrowed by the low address bits, then one group by the high bits.
    // A single 256-way select from the read count did not fit one cycle.
    reg [31:0] group_data;
    reg [3:0]  group_select;
    integer    group;
    integer    slot;

    always @(posedge clk_read or negedge rst_n_read) begin
        if (!rst_n_read) begin
            group_data   <= 32'd0;
            group_select <= 4'd0;
        end else begin
            group_select <= read_addr[7:4];
            for (group = 0; group < 16; group = group + 1) begin
                for (slot = 0; slot < 16; slot = slot + 1) begin
                    if (read_addr[3:0] == slot) begin
                        group_data[2*group +: 2] <= flag_bits[2*(16*group+slot) +: 2];
                    end
                end
            end
        end
    end

    always @(posedge clk_read or negedge rst_n_read) begin
        if (!rst_n_read) begin
            read_data <= 2'b00;
        end else begin
            for (group = 0; group < 16; group = group + 1) begin
                if (group_select == group) begin
                    read_data <= group_data[2*group +: 2];
                end
            end
        end
    end

endmodule
