// ----------------------------------------------------------------------------
// dbf_tile_delay.v : integer delay line with zero-delay bypass
// ----------------------------------------------------------------------------

module dbf_tile_delay (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] weighted,
    input  wire [7:0]  delay,
    input  wire [7:0]  delay_next,
    output wire [31:0] delayed
);

    reg  [7:0]  write_pointer;
    reg  [7:0]  read_address;
    reg  [31:0] read_word;
    reg  [31:0] bypass_1;
    reg  [31:0] bypass_2;
    reg         line_1;
    reg         line_2;
    wire [7:0]  write_pointer_next;
    wire [31:0] read_data;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    assign write_pointer_next = write_pointer + 8'd1;

    // The read address is formed a cycle early from the next pointer and the
    // next delay, so that the macro address pin is driven straight from a flop.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_address  <= 8'd0;
        end else begin
            write_pointer <= write_pointer_next;
            read_address  <= write_pointer_next - delay_next;
        end
    end

    // ------------------------------------------------------------------------
    // Delay line SRAM
    // ------------------------------------------------------------------------

    // Both ports are enabled by the tile reset itself, so the line is written
    // in the first cycle after release, when the pointer is still 0.
    dbf_sram_dp256x32 u_line (
        .clk_write    (clk),
        .write_enable (rst_n),
        .write_addr   (write_pointer),
        .write_data   (weighted),
        .clk_read     (clk),
        .read_enable  (rst_n),
        .read_addr    (read_address),
        .read_data    (read_data)
    );

    // read data register, no logic before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 32'd0;
        end else begin
            read_word <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Zero-delay bypass
    // ------------------------------------------------------------------------

    // The select is stored as "delay is not zero" so that reset picks the
    // bypass, as D = 0 in the cleared state. The read data register holds no
    // word read after release until cycle 2.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass_1 <= 32'd0;
            bypass_2 <= 32'd0;
            line_1   <= 1'b0;
            line_2   <= 1'b0;
        end else begin
            bypass_1 <= weighted;
            bypass_2 <= bypass_1;
            line_1   <= (delay != 8'd0);
            line_2   <= line_1;
        end
    end

    assign delayed = line_2 ? read_word : bypass_2;

endmodule
