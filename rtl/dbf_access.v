// ----------------------------------------------------------------------------
// dbf_access.v : tile access bus arbiter and window access engine
// ----------------------------------------------------------------------------

module dbf_access (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  active_request,
    input  wire [3:0]  shadow_request,
    input  wire [3:0]  accessible,
    input  wire [3:0]  member,
    input  wire [7:0]  active_index,
    input  wire [7:0]  shadow_index,
    input  wire        window_request,
    input  wire        window_write,
    input  wire [1:0]  window_tile,
    input  wire [7:0]  window_index,
    input  wire        window_half,
    input  wire [31:0] window_wdata,
    input  wire [3:0]  window_wstrb,
    output reg         window_done,
    output reg         window_error,
    output reg  [31:0] window_rdata,
    output wire [3:0]  grant_active,
    output wire [3:0]  grant_shadow,
    output reg  [3:0]  reload,
    output reg  [3:0]  acc_sel,
    output reg  [1:0]  acc_op,
    output reg  [7:0]  acc_index,
    output reg         acc_half,
    output reg  [31:0] acc_wdata,
    output reg  [3:0]  acc_wstrb,
    input  wire [31:0] acc_rdata
);

    localparam OP_READ   = 2'd0;
    localparam OP_ACTIVE = 2'd2;
    localparam OP_SHADOW = 2'd3;

    localparam WINDOW_IDLE = 2'd0;
    localparam WINDOW_READ = 2'd1;
    localparam WINDOW_DONE = 2'd2;

    reg [1:0] window_state;
    reg [2:0] read_count;

    wire       load_active;
    wire       load_shadow;
    wire       bus_free;
    wire [3:0] window_select;
    wire       window_pending;
    wire       window_refused;
    wire       window_issue;

    // ------------------------------------------------------------------------
    // Priority: state loads, then the window access
    // ------------------------------------------------------------------------

    assign load_active = |active_request;
    assign load_shadow = !load_active && (|shadow_request);
    assign bus_free    = !load_active && !load_shadow;

    // A shadow load goes to every tile that is clocked and out of reset, so
    // that their shadows never differ, whichever tile asked for it
    assign grant_active = load_active ? active_request : 4'b0000;
    assign grant_shadow = load_shadow ? (shadow_request | member) : 4'b0000;

    assign window_select  = 4'b0001 << window_tile;
    assign window_pending = window_request && (window_state == WINDOW_IDLE);
    assign window_refused = window_pending && !accessible[window_tile];
    assign window_issue   = window_pending && accessible[window_tile] && bus_free;

    // ------------------------------------------------------------------------
    // Command bus
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_sel   <= 4'b0000;
            acc_op    <= OP_READ;
            acc_index <= 8'd0;
            acc_half  <= 1'b0;
            acc_wdata <= 32'd0;
            acc_wstrb <= 4'b0000;
        end else if (load_active) begin
            acc_sel   <= active_request;
            acc_op    <= OP_ACTIVE;
            acc_index <= active_index;
        end else if (load_shadow) begin
            acc_sel   <= grant_shadow;
            acc_op    <= OP_SHADOW;
            acc_index <= shadow_index;
        end else if (window_issue) begin
            acc_sel   <= window_select;
            acc_op    <= {1'b0, window_write};
            acc_index <= window_index;
            acc_half  <= window_half;
            acc_wdata <= window_wdata;
            acc_wstrb <= window_wstrb;
        end else begin
            acc_sel <= 4'b0000;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow contents and reload after a window write
    // ------------------------------------------------------------------------

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_shadow
            reg [7:0] held_index;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_index   <= 8'd0;
                    reload[tile] <= 1'b0;
                end else begin
                    if (grant_shadow[tile]) begin
                        held_index <= shadow_index;
                    end
                    reload[tile] <= window_issue && window_write && window_select[tile] && (window_index == held_index);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Window response
    // ------------------------------------------------------------------------

    // The response is held as a level until the clk_cfg side drops its
    // request, because that side only samples it on its own edges.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state <= WINDOW_IDLE;
            window_done  <= 1'b0;
            window_error <= 1'b0;
            window_rdata <= 32'd0;
            read_count   <= 3'd0;
        end else begin
            case (window_state)
                WINDOW_IDLE: begin
                    if (window_refused) begin
                        window_state <= WINDOW_DONE;
                        window_done  <= 1'b1;
                        window_error <= 1'b1;
                        window_rdata <= 32'd0;
                    end else if (window_issue && window_write) begin
                        window_state <= WINDOW_DONE;
                        window_done  <= 1'b1;
                        window_error <= 1'b0;
                        window_rdata <= 32'd0;
                    end else if (window_issue) begin
                        window_state <= WINDOW_READ;
                        read_count   <= 3'd4;
                    end
                end
                WINDOW_READ: begin
                    if (read_count == 3'd0) begin
                        window_state <= WINDOW_DONE;
                        window_done  <= 1'b1;
                        window_error <= 1'b0;
                        window_rdata <= acc_rdata;
                    end else begin
                        read_count <= read_count - 3'd1;
                    end
                end
                default: begin
                    if (!window_request) begin
                        window_state <= WINDOW_IDLE;
                        window_done  <= 1'b0;
                        window_error <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
