// ----------------------------------------------------------------------------
// dbf_axi_slave.v : AXI4-Lite slave, one transaction at a time
// ----------------------------------------------------------------------------

module dbf_axi_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    output reg  [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [15:0] axi_araddr,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [31:0] axi_rdata,
    output reg  [1:0]  axi_rresp,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output wire [4:0]  reg_address,
    output wire        reg_write_access,
    output wire        reg_write_enable,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error,
    output reg         window_request,
    output wire        window_write,
    output wire [1:0]  window_tile,
    output wire [7:0]  window_index,
    output wire        window_half,
    output wire [31:0] write_data,
    output wire [3:0]  write_strobe,
    input  wire        window_done,
    input  wire        window_error,
    input  wire [31:0] window_rdata
);

    localparam IDLE        = 3'd0;
    localparam WRITE_ADDR  = 3'd1;
    localparam READ_ADDR   = 3'd2;
    localparam EXECUTE     = 3'd3;
    localparam WINDOW_WAIT = 3'd4;
    localparam WRITE_RESP  = 3'd5;
    localparam READ_RESP   = 3'd6;

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    reg [2:0]  state;
    reg [15:2] address;
    reg        write;
    reg [31:0] wdata;
    reg [3:0]  wstrb;

    wire in_window;
    wire in_registers;
    wire error;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign in_window    = (address[15:13] == 3'b100);
    assign in_registers = (address[15:7] == 9'd0);
    assign error        = !in_registers || reg_error;

    assign reg_address      = address[6:2];
    assign reg_write_access = write;
    assign reg_write_enable = (state == EXECUTE) && write && !in_window && !error;

    assign window_write = write;
    assign window_tile  = address[12:11];
    assign window_index = address[10:3];
    assign window_half  = address[2];
    assign write_data   = wdata;
    assign write_strobe = wstrb;

    // ------------------------------------------------------------------------
    // Transaction control
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            address        <= 14'd0;
            write          <= 1'b0;
            wdata          <= 32'd0;
            wstrb          <= 4'd0;
            axi_awready    <= 1'b0;
            axi_wready     <= 1'b0;
            axi_arready    <= 1'b0;
            axi_bvalid     <= 1'b0;
            axi_bresp      <= RESP_OKAY;
            axi_rvalid     <= 1'b0;
            axi_rresp      <= RESP_OKAY;
            axi_rdata      <= 32'd0;
            window_request <= 1'b0;
        end else begin
            case (state)

                // write first when both wait
                IDLE: begin
                    if (axi_awvalid && axi_wvalid) begin
                        state       <= WRITE_ADDR;
                        axi_awready <= 1'b1;
                        axi_wready  <= 1'b1;
                    end else if (axi_arvalid) begin
                        state       <= READ_ADDR;
                        axi_arready <= 1'b1;
                    end
                end

                WRITE_ADDR: begin
                    state       <= EXECUTE;
                    axi_awready <= 1'b0;
                    axi_wready  <= 1'b0;
                    address     <= axi_awaddr[15:2];
                    wdata       <= axi_wdata;
                    wstrb       <= axi_wstrb;
                    write       <= 1'b1;
                end

                READ_ADDR: begin
                    state       <= EXECUTE;
                    axi_arready <= 1'b0;
                    address     <= axi_araddr[15:2];
                    write       <= 1'b0;
                end

                // registers complete here, windows go to clk_sample
                EXECUTE: begin
                    if (in_window) begin
                        state          <= WINDOW_WAIT;
                        window_request <= 1'b1;
                    end else if (write) begin
                        state      <= WRITE_RESP;
                        axi_bvalid <= 1'b1;
                        axi_bresp  <= error ? RESP_SLVERR : RESP_OKAY;
                    end else begin
                        state      <= READ_RESP;
                        axi_rvalid <= 1'b1;
                        axi_rresp  <= error ? RESP_SLVERR : RESP_OKAY;
                        axi_rdata  <= error ? 32'd0 : reg_rdata;
                    end
                end

                WINDOW_WAIT: begin
                    if (window_done) begin
                        window_request <= 1'b0;
                        if (write) begin
                            state      <= WRITE_RESP;
                            axi_bvalid <= 1'b1;
                            axi_bresp  <= window_error ? RESP_SLVERR : RESP_OKAY;
                        end else begin
                            state      <= READ_RESP;
                            axi_rvalid <= 1'b1;
                            axi_rresp  <= window_error ? RESP_SLVERR : RESP_OKAY;
                            axi_rdata  <= window_error ? 32'd0 : window_rdata;
                        end
                    end
                end

                WRITE_RESP: begin
                    if (axi_bready) begin
                        state      <= IDLE;
                        axi_bvalid <= 1'b0;
                    end
                end

                READ_RESP: begin
                    if (axi_rready) begin
                        state      <= IDLE;
                        axi_rvalid <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end

            endcase
        end
    end

endmodule
