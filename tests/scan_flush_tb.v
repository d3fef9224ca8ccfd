// ----------------------------------------------------------------------------
// scan_flush_tb.v : 0011 flush through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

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
    reg          axi_bready  = 1'b0;
    reg  [15:0]  axi_araddr  = 16'd0;
    reg          axi_arvalid = 1'b0;
    wire         axi_arready;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire         axi_rvalid;
    reg          axi_rready  = 1'b0;
    reg          clk_scan    = 1'b0;
    reg          scan_mode   = 1'b1;
    reg          scan_en     = 1'b1;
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

    always #20.0 clk_scan = ~clk_scan;

    // ------------------------------------------------------------------------
    // Chain lengths and delays
    // ------------------------------------------------------------------------

    integer length [0:6];
    integer longest;
    integer chain;
    integer given;
    reg [8*512-1:0] sdf_file;

    initial begin
        longest = 0;
        for (chain = 0; chain < 7; chain = chain + 1) begin
            length[chain] = 0;
        end
        if ($value$plusargs("length0=%d", given)) length[0] = given;
        if ($value$plusargs("length1=%d", given)) length[1] = given;
        if ($value$plusargs("length2=%d", given)) length[2] = given;
        if ($value$plusargs("length3=%d", given)) length[3] = given;
        if ($value$plusargs("length4=%d", given)) length[4] = given;
        if ($value$plusargs("length5=%d", given)) length[5] = given;
        if ($value$plusargs("length6=%d", given)) length[6] = given;
        for (chain = 0; chain < 7; chain = chain + 1) begin
            if (length[chain] > longest)
                longest = length[chain];
        end

        // A small clock-to-Q delay on every flop, because zero-delay models
        // behind a clock tree take the new value of the flop before them
        if ($value$plusargs("sdf=%s", sdf_file))
            $sdf_annotate(sdf_file, dut);
    end

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    // Eight pattern bits, then zeros, so that a chain of the wrong length
    // shows the pattern in the wrong cycles
    function pattern_bit;
        input integer position;
        begin
            if (position >= 0 && position < 8)
                pattern_bit = (position % 4) >= 2;
            else
                pattern_bit = 1'b0;
        end
    endfunction

    integer cycle;
    integer failures;
    integer checked;
    integer position;
    reg     expected;

    initial begin
        failures = 0;
        checked  = 0;
        #1;
        if (longest == 0) begin
            $display("scan_flush: no chain lengths given");
            $display("SCAN FLUSH FAIL");
            $finish;
        end

        // Reset reaches every flop straight from rst_n in scan mode
        repeat (2) @(negedge clk_scan);
        rst_n = 1'b1;

        // Fill every chain with zeros
        repeat (longest + 8) @(negedge clk_scan);

        // Shift the pattern and watch every scan_out
        for (cycle = 0; cycle <= longest + 16; cycle = cycle + 1) begin
            scan_in = {7{pattern_bit(cycle)}};
            @(posedge clk_scan);
            @(negedge clk_scan);
            for (chain = 0; chain < 7; chain = chain + 1) begin
                position = cycle + 1 - length[chain];
                if (position >= -8 && position < 16) begin
                    expected = pattern_bit(position);
                    checked  = checked + 1;
                    if (scan_out[chain] !== expected) begin
                        failures = failures + 1;
                        if (failures <= 20)
                            $display("scan_flush: chain %0d shift %0d, scan_out %b where %b is expected",
                                     chain, cycle + 1, scan_out[chain], expected);
                    end
                end
            end
        end

        for (chain = 0; chain < 7; chain = chain + 1) begin
            $display("scan_flush: chain %0d length %0d", chain, length[chain]);
        end
        if (failures == 0 && checked == 7 * 24)
            $display("SCAN FLUSH PASS: 7 chains, %0d samples", checked);
        else
            $display("SCAN FLUSH FAIL: %0d mismatches in %0d samples", failures, checked);
        $finish;
    end

endmodule
