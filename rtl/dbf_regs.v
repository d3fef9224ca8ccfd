// ----------------------------------------------------------------------------
// dbf_regs.v : control and status registers on clk_cfg
// ----------------------------------------------------------------------------

module dbf_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [4:0]   address,
    input  wire         write_access,
    input  wire         write_enable,
    input  wire [7:0]   byte0_data,
    input  wire         byte0_enable,
    input  wire         byte2_bit0,
    input  wire         byte2_enable,
    output reg  [31:0]  read_data,
    output reg          access_error,
    input  wire [12:0]  tile_status,
    input  wire         casc_link_up,
    input  wire         casc_lost,
    input  wire         casc_unsafe,
    input  wire         casc_phase,
    input  wire [8:0]   casc_distance,
    input  wire [3:0]   seq_pos,
    input  wire [15:0]  switch_count,
    input  wire         overrun,
    output reg  [3:0]   tile_run,
    output reg  [31:0]  tile_scale,
    output reg  [7:0]   casc_align,
    output reg          casc_sampler,
    output reg  [7:0]   switch_delay,
    output reg  [4:0]   seq_len,
    output reg  [127:0] seq_table,
    output reg          commit_pulse,
    output reg          strobe_pulse,
    output reg  [3:0]   tile_reset_pulse,
    output reg          lost_clear,
    output reg          unsafe_clear,
    output reg          overrun_clear,
    output reg          table_written,
    output reg  [3:0]   table_write_index,
    output reg          len_written,
    output reg          casc_reset_n
);

    // ------------------------------------------------------------------------
    // Word addresses (byte address / 4)
    // ------------------------------------------------------------------------

    localparam ADDR_ID           = 5'd0;
    localparam ADDR_CTRL         = 5'd1;
    localparam ADDR_TILE_RUN     = 5'd2;
    localparam ADDR_TILE_RESET   = 5'd3;
    localparam ADDR_TILE_STATUS  = 5'd4;
    localparam ADDR_CASC_ALIGN   = 5'd5;
    localparam ADDR_CASC_STATUS  = 5'd6;
    localparam ADDR_SWITCH_DELAY = 5'd7;
    localparam ADDR_SEQ_LEN      = 5'd8;
    localparam ADDR_SEQ_POS      = 5'd9;
    localparam ADDR_SEQ_STATUS   = 5'd10;
    localparam ADDR_CASC_PHASE   = 5'd11;

    localparam ID_VALUE    = 32'h0DBF_0100;
    localparam ALIGN_MIN   = 8'd3;
    localparam ALIGN_MAX   = 8'd251;
    localparam SCALE_RESET = 8'd128;

    reg [1:0] casc_reset_count;
    integer   entry;

    wire       write_byte0;
    wire       write_byte2;
    wire       table_access;
    wire       scale_access;
    wire [7:0] align_clamped;
    wire [4:0] len_clamped;

    assign write_byte0  = write_enable && byte0_enable;
    assign write_byte2  = write_enable && byte2_enable;
    assign table_access = address[4];
    assign scale_access = (address[4:2] == 3'b011);

    assign align_clamped = (byte0_data < ALIGN_MIN) ? ALIGN_MIN : ((byte0_data > ALIGN_MAX) ? ALIGN_MAX : byte0_data);
    assign len_clamped   = (byte0_data[4:0] == 5'd0) ? 5'd1 : ((byte0_data[4:0] > 5'd16) ? 5'd16 : byte0_data[4:0]);

    // ------------------------------------------------------------------------
    // Decode errors
    // ------------------------------------------------------------------------

    always @(*) begin
        case (address)
            ADDR_ID:          access_error = write_access;
            ADDR_TILE_STATUS: access_error = write_access;
            ADDR_SEQ_POS:     access_error = write_access;
            default:          access_error = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Table and scale entries are selected by loops over constant slices,
    // because the mutation flow's Verilog of a variable slice simulates wrongly.
    always @(*) begin
        read_data = 32'd0;
        if (table_access) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (address[3:0] == entry) begin
                    read_data[7:0] = seq_table[8*entry +: 8];
                end
            end
        end else if (scale_access) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (address[1:0] == entry) begin
                    read_data[7:0] = tile_scale[8*entry +: 8];
                end
            end
        end else begin
            case (address)
                ADDR_ID:           read_data = ID_VALUE;
                ADDR_TILE_RUN:     read_data[3:0] = tile_run;
                ADDR_TILE_STATUS:  read_data[12:0] = tile_status;
                ADDR_CASC_ALIGN:   read_data[7:0] = casc_align;
                ADDR_CASC_STATUS:  read_data[16:0] = {casc_distance, 4'd0, casc_phase, casc_unsafe, casc_lost, casc_link_up};
                ADDR_SWITCH_DELAY: read_data[7:0] = switch_delay;
                ADDR_SEQ_LEN:      read_data[4:0] = seq_len;
                ADDR_SEQ_POS:      read_data[3:0] = seq_pos;
                ADDR_SEQ_STATUS:   read_data[16:0] = {overrun, switch_count};
                ADDR_CASC_PHASE:   read_data[0] = casc_sampler;
                default:           read_data = 32'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_run     <= 4'd0;
            tile_scale   <= {4{SCALE_RESET}};
            casc_align   <= ALIGN_MIN;
            casc_sampler <= 1'b0;
            switch_delay <= 8'd0;
            seq_len      <= 5'd1;
            seq_table    <= 128'd0;
        end else if (write_byte0) begin
            if (table_access) begin
                for (entry = 0; entry < 16; entry = entry + 1) begin
                    if (address[3:0] == entry) begin
                        seq_table[8*entry +: 8] <= byte0_data;
                    end
                end
            end else if (scale_access) begin
                for (entry = 0; entry < 4; entry = entry + 1) begin
                    if (address[1:0] == entry) begin
                        tile_scale[8*entry +: 8] <= byte0_data;
                    end
                end
            end else begin
                case (address)
                    ADDR_TILE_RUN:     tile_run <= byte0_data[3:0];
                    ADDR_CASC_ALIGN:   casc_align <= align_clamped;
                    ADDR_CASC_PHASE:   casc_sampler <= byte0_data[0];
                    ADDR_SWITCH_DELAY: switch_delay <= byte0_data;
                    ADDR_SEQ_LEN:      seq_len <= len_clamped;
                    default:           ;
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Single-cycle actions
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pulse      <= 1'b0;
            strobe_pulse      <= 1'b0;
            tile_reset_pulse  <= 4'd0;
            lost_clear        <= 1'b0;
            unsafe_clear      <= 1'b0;
            overrun_clear     <= 1'b0;
            table_written     <= 1'b0;
            table_write_index <= 4'd0;
            len_written       <= 1'b0;
        end else begin
            commit_pulse     <= write_byte0 && (address == ADDR_CTRL) && byte0_data[0];
            strobe_pulse     <= write_byte0 && (address == ADDR_CTRL) && byte0_data[1];
            tile_reset_pulse <= (write_byte0 && (address == ADDR_TILE_RESET)) ? byte0_data[3:0] : 4'd0;
            lost_clear       <= write_byte0 && (address == ADDR_CASC_STATUS) && byte0_data[1];
            unsafe_clear     <= write_byte0 && (address == ADDR_CASC_STATUS) && byte0_data[2];
            overrun_clear    <= write_byte2 && (address == ADDR_SEQ_STATUS) && byte2_bit0;
            table_written    <= write_byte0 && table_access;
            len_written      <= write_byte0 && (address == ADDR_SEQ_LEN);
            if (write_byte0 && table_access) begin
                table_write_index <= address[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cascade software reset, two clk_cfg cycles
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            casc_reset_count <= 2'd0;
            casc_reset_n     <= 1'b1;
        end else if (write_byte0 && (address == ADDR_CTRL) && byte0_data[2]) begin
            casc_reset_count <= 2'd2;
            casc_reset_n     <= 1'b0;
        end else if (casc_reset_count != 2'd0) begin
            casc_reset_count <= casc_reset_count - 2'd1;
            casc_reset_n     <= (casc_reset_count == 2'd1);
        end
    end

endmodule
