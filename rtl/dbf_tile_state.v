// ----------------------------------------------------------------------------
// dbf_tile_state.v : beam-state SRAM, access port, active and shadow
// ----------------------------------------------------------------------------

module dbf_tile_state (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        acc_sel,
    input  wire [1:0]  acc_op,
    input  wire [7:0]  acc_index,
    input  wire        acc_half,
    input  wire [31:0] acc_wdata,
    input  wire [3:0]  acc_wstrb,
    output reg  [31:0] acc_rdata,
    input  wire        apply,
    output reg  [63:0] active,
    output reg  [63:0] active_next
);

    localparam OP_READ   = 2'd0;
    localparam OP_WRITE  = 2'd1;
    localparam OP_ACTIVE = 2'd2;
    localparam OP_SHADOW = 2'd3;

    // request bits carried along with a read
    localparam REQUEST_READ   = 0;
    localparam REQUEST_ACTIVE = 1;
    localparam REQUEST_SHADOW = 2;
    localparam REQUEST_HALF   = 3;

    reg         command_enable;
    reg         command_write;
    reg  [7:0]  command_index;
    reg  [31:0] command_data;
    reg  [63:0] command_mask;
    reg  [3:0]  request_1;
    reg  [3:0]  request_2;
    reg  [3:0]  request_3;
    reg  [63:0] state_word;
    reg  [63:0] shadow;
    wire [31:0] byte_mask;
    wire [63:0] read_data;

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    assign byte_mask = {{8{acc_wstrb[3]}}, {8{acc_wstrb[2]}}, {8{acc_wstrb[1]}}, {8{acc_wstrb[0]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_enable <= 1'b0;
            command_write  <= 1'b0;
            command_index  <= 8'd0;
            command_data   <= 32'd0;
            command_mask   <= 64'd0;
        end else begin
            command_enable <= acc_sel;
            command_write  <= acc_sel & (acc_op == OP_WRITE);
            command_index  <= acc_index;
            command_data   <= acc_wdata;
            command_mask   <= acc_half ? {byte_mask, 32'd0} : {32'd0, byte_mask};
        end
    end

    // ------------------------------------------------------------------------
    // State SRAM
    // ------------------------------------------------------------------------

    dbf_sram_sp256x64 u_states (
        .clk        (clk),
        .enable     (command_enable),
        .write      (command_write),
        .addr       (command_index),
        .write_data ({command_data, command_data}),
        .write_mask (command_mask),
        .read_data  (read_data)
    );

    // read data register, no logic before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_word <= 64'd0;
        end else begin
            state_word <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_1 <= 4'd0;
            request_2 <= 4'd0;
            request_3 <= 4'd0;
        end else begin
            request_1[REQUEST_READ]   <= acc_sel & (acc_op == OP_READ);
            request_1[REQUEST_ACTIVE] <= acc_sel & (acc_op == OP_ACTIVE);
            request_1[REQUEST_SHADOW] <= acc_sel & (acc_op == OP_SHADOW);
            request_1[REQUEST_HALF]   <= acc_half;
            request_2 <= request_1;
            request_3 <= request_2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_rdata <= 32'd0;
        end else if (request_3[REQUEST_READ]) begin
            acc_rdata <= request_3[REQUEST_HALF] ? state_word[63:32] : state_word[31:0];
        end else begin
            acc_rdata <= 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Active and shadow states
    // ------------------------------------------------------------------------

    // A load into active that completes on an apply edge takes priority
    always @(*) begin
        if (request_3[REQUEST_ACTIVE])
            active_next = state_word;
        else if (apply)
            active_next = shadow;
        else
            active_next = active;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 64'd0;
            shadow <= 64'd0;
        end else begin
            active <= active_next;
            if (request_3[REQUEST_SHADOW])
                shadow <= state_word;
        end
    end

endmodule
