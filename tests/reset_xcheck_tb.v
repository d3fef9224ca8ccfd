// ----------------------------------------------------------------------------
// reset_xcheck_tb.v : unknown control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg          clk_sample  = 1'b0;
    reg          rst_n       = 1'b0;
    reg  [127:0] elem_i      = 128'd0;
    reg  [127:0] elem_q      = 128'd0;
    reg          clk_casc    = 1'b0;
    reg  [15:0]  casc_i      = 16'd0;
    reg  [15:0]  casc_q      = 16'd0;
    reg          casc_valid  = 1'b0;
    reg          casc_strobe = 1'b0;
    wire         clk_beam;
    wire [15:0]  beam_i;
    wire [15:0]  beam_q;
    wire         beam_valid;
    wire         beam_strobe;
    wire         clk_cfg;
    reg  [15:0]  axi_awaddr  = 16'd0;
    reg          axi_awvalid = 1'b0;
    wire         axi_awready;
    reg  [31:0]  axi_wdata   = 32'd0;
    reg  [3:0]   axi_wstrb   = 4'd0;
    reg          axi_wvalid  = 1'b0;
    wire         axi_wready;
    wire [1:0]   axi_bresp;
    wire         axi_bvalid;
    reg          axi_bready  = 1'b1;
    reg  [15:0]  axi_araddr  = 16'd0;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rvalid;
    reg          axi_rready  = 1'b1;
    reg          clk_scan    = 1'b0;
    reg          scan_mode   = 1'b0;
    reg          scan_en     = 1'b0;
    reg  [6:0]   scan_in     = 7'd0;
    wire [6:0]   scan_out;

    covey_dbf dut (
        .clk_sample  (clk_sample),
        .rst_n       (rst_n),
        .elem_i      (elem_i),
        .elem_q      (elem_q),
        .clk_casc    (clk_casc),
        .casc_i      (casc_i),
        .casc_q      (casc_q),
        .casc_valid  (casc_valid),
        .casc_strobe (casc_strobe),
        .clk_beam    (clk_beam),
        .beam_i      (beam_i),
        .beam_q      (beam_q),
        .beam_valid  (beam_valid),
        .beam_strobe (beam_strobe),
        .clk_cfg     (clk_cfg),
        .axi_awaddr  (axi_awaddr),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .clk_scan    (clk_scan),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk_casc is offset by 2.9 ns so that its edges never meet clk_sample's
    always #3.7035 clk_sample = ~clk_sample;

    initial begin
        #2.9;
        forever #3.7035 clk_casc = ~clk_casc;
    end

    always #20.0 clk_scan = ~clk_scan;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer seed;

    initial begin
        seed = 7;
    end

    always @(negedge clk_sample) begin
        elem_i <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        elem_q <= {$random(seed), $random(seed), $random(seed), $random(seed)};
    end

    always @(negedge clk_casc) begin
        casc_i      <= $random(seed);
        casc_q      <= $random(seed);
        casc_valid  <= 1'b1;
        casc_strobe <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    wire [19:0] control = {axi_awready, axi_wready, axi_bresp, axi_bvalid,
                           axi_arready, axi_rresp, axi_rvalid,
                           beam_valid, beam_strobe, clk_cfg, clk_beam, scan_out};

    function [8*16-1:0] control_name;
        input integer bit_index;
        begin
            case (bit_index)
                19:      control_name = "axi_awready";
                18:      control_name = "axi_wready";
                17:      control_name = "axi_bresp[1]";
                16:      control_name = "axi_bresp[0]";
                15:      control_name = "axi_bvalid";
                14:      control_name = "axi_arready";
                13:      control_name = "axi_rresp[1]";
                12:      control_name = "axi_rresp[0]";
                11:      control_name = "axi_rvalid";
                10:      control_name = "beam_valid";
                9:       control_name = "beam_strobe";
                8:       control_name = "clk_cfg";
                7:       control_name = "clk_beam";
                default: control_name = "scan_out";
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset and checks
    // ------------------------------------------------------------------------

    integer reset_cycles;
    integer check_cycles;
    integer cycle;
    integer failures;
    integer index;

    task check_control;
        input [8*8-1:0] phase;
        begin
            for (index = 0; index < 20; index = index + 1) begin
                if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                    failures = failures + 1;
                    if (failures <= 20) begin
                        if (index < 7)
                            $display("reset_xcheck: cycle %0d %0s, scan_out[%0d] is %b", cycle, phase, index, control[index]);
                        else
                            $display("reset_xcheck: cycle %0d %0s, %0s is %b", cycle, phase, control_name(index), control[index]);
                    end
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 20;
        if (!$value$plusargs("check_cycles=%d", check_cycles))
            check_cycles = 400;
        failures = 0;
        cycle    = 0;

        // Reset asserted from time 0 with every clock running
        repeat (reset_cycles) @(posedge clk_sample);

        // Release away from every clock edge
        #1.3;
        rst_n = 1'b1;

        // Both clock phases of every sample cycle
        for (cycle = 1; cycle <= check_cycles; cycle = cycle + 1) begin
            @(posedge clk_sample);
            #1.0;
            check_control("high");
            @(negedge clk_sample);
            #1.0;
            check_control("low");
        end

        if (failures == 0)
            $display("RESET XCHECK PASS: 20 control bits known in %0d cycles after release", check_cycles);
        else
            $display("RESET XCHECK FAIL: %0d unknown control bit samples in %0d cycles after release", failures, check_cycles);
        $finish;
    end

endmodule
