// ----------------------------------------------------------------------------
// covey_dbf.v : 16-element receive beamformer top level
// ----------------------------------------------------------------------------

module covey_dbf (
    input  wire         clk_sample,
    input  wire         rst_n,
    input  wire [127:0] elem_i,
    input  wire [127:0] elem_q,
    input  wire         clk_casc,
    input  wire [15:0]  casc_i,
    input  wire [15:0]  casc_q,
    input  wire         casc_valid,
    input  wire         casc_strobe,
    output wire         clk_beam,
    output wire [15:0]  beam_i,
    output wire [15:0]  beam_q,
    output wire         beam_valid,
    output wire         beam_strobe,
    output wire         clk_cfg,
    input  wire [15:0]  axi_awaddr,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    output wire [1:0]   axi_bresp,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    input  wire [15:0]  axi_araddr,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    input  wire         clk_scan,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [6:0]   scan_in,
    output wire [6:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire       clk_root;
    wire [3:0] clk_tile;
    wire       clk_cfg_internal;
    wire       clk_casc_root;
    wire       cfg_phase;
    wire       rst_n_sample;
    wire       rst_n_cfg;
    wire       rst_n_casc;
    wire [3:0] rst_n_tile;
    wire [3:0] tile_gate_en;
    wire [3:0] tile_reset_n;
    wire       casc_reset_n;

    dbf_clock_ctrl u_clock (
        .clk_sample    (clk_sample),
        .clk_casc      (clk_casc),
        .clk_scan      (clk_scan),
        .scan_mode     (scan_mode),
        .rst_n_sample  (rst_n_sample),
        .tile_gate_en  (tile_gate_en),
        .clk_root      (clk_root),
        .clk_tile      (clk_tile),
        .clk_cfg       (clk_cfg_internal),
        .clk_cfg_port  (clk_cfg),
        .clk_casc_root (clk_casc_root),
        .clk_beam      (clk_beam),
        .cfg_phase     (cfg_phase)
    );

    dbf_reset_ctrl u_reset (
        .rst_n         (rst_n),
        .scan_mode     (scan_mode),
        .clk_root      (clk_root),
        .clk_cfg       (clk_cfg_internal),
        .clk_casc_root (clk_casc_root),
        .clk_tile      (clk_tile),
        .casc_reset_n  (casc_reset_n),
        .tile_reset_n  (tile_reset_n),
        .rst_n_sample  (rst_n_sample),
        .rst_n_cfg     (rst_n_cfg),
        .rst_n_casc    (rst_n_casc),
        .rst_n_tile    (rst_n_tile)
    );

    // ------------------------------------------------------------------------
    // Cascade alignment
    // ------------------------------------------------------------------------

    wire [31:0] cascade_term;
    wire        cascade_strobe;
    wire        casc_link_up;
    wire        casc_loss;
    wire [8:0]  casc_distance;
    wire        casc_phase;
    wire        casc_crossing;
    wire        local_strobe;
    wire [7:0]  casc_align;
    wire        casc_sampler;

    dbf_casc_align u_casc (
        .clk_casc       (clk_casc_root),
        .rst_n_casc     (rst_n_casc),
        .casc_i         (casc_i),
        .casc_q         (casc_q),
        .casc_valid     (casc_valid),
        .casc_strobe    (casc_strobe),
        .clk_sample     (clk_root),
        .rst_n_sample   (rst_n_sample),
        .scan_mode      (scan_mode),
        .align          (casc_align),
        .sampler        (casc_sampler),
        .local_strobe   (local_strobe),
        .cascade_term   (cascade_term),
        .cascade_strobe (cascade_strobe),
        .link_up        (casc_link_up),
        .loss           (casc_loss),
        .distance       (casc_distance),
        .phase          (casc_phase),
        .crossing       (casc_crossing)
    );

    // ------------------------------------------------------------------------
    // Control, registers and sequencer
    // ------------------------------------------------------------------------

    wire [3:0]   tile_term;
    wire [31:0]  tile_scale;
    wire [3:0]   acc_sel;
    wire [1:0]   acc_op;
    wire [7:0]   acc_index;
    wire         acc_half;
    wire [31:0]  acc_wdata;
    wire [3:0]   acc_wstrb;
    wire [127:0] tile_rdata;
    wire [31:0]  acc_rdata;
    wire         apply;

    // Only the tile that was read drives a non-zero word
    assign acc_rdata = tile_rdata[31:0] | tile_rdata[63:32] | tile_rdata[95:64] | tile_rdata[127:96];

    dbf_control u_control (
        .clk_sample     (clk_root),
        .rst_n_sample   (rst_n_sample),
        .clk_cfg        (clk_cfg_internal),
        .rst_n_cfg      (rst_n_cfg),
        .cfg_phase      (cfg_phase),
        .axi_awaddr     (axi_awaddr),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_bresp      (axi_bresp),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_araddr     (axi_araddr),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .casc_strobe    (cascade_strobe),
        .casc_link_up   (casc_link_up),
        .casc_loss      (casc_loss),
        .casc_distance  (casc_distance),
        .casc_phase     (casc_phase),
        .casc_crossing  (casc_crossing),
        .local_strobe   (local_strobe),
        .casc_align     (casc_align),
        .casc_sampler   (casc_sampler),
        .casc_reset_n   (casc_reset_n),
        .tile_gate_en   (tile_gate_en),
        .tile_reset_n   (tile_reset_n),
        .tile_term      (tile_term),
        .tile_scale     (tile_scale),
        .acc_sel        (acc_sel),
        .acc_op         (acc_op),
        .acc_index      (acc_index),
        .acc_half       (acc_half),
        .acc_wdata      (acc_wdata),
        .acc_wstrb      (acc_wstrb),
        .acc_rdata      (acc_rdata),
        .apply          (apply)
    );

    // ------------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------------

    wire [63:0] tile_sum_i;
    wire [63:0] tile_sum_q;
    wire [3:0]  tile_scan_out;

    dbf_tile u_tile0 (
        .clk_tile  (clk_tile[0]),
        .rst_n     (rst_n_tile[0]),
        .elem_i    (elem_i[31:0]),
        .elem_q    (elem_q[31:0]),
        .sum_i     (tile_sum_i[15:0]),
        .sum_q     (tile_sum_q[15:0]),
        .acc_sel   (acc_sel[0]),
        .acc_op    (acc_op),
        .acc_index (acc_index),
        .acc_half  (acc_half),
        .acc_wdata (acc_wdata),
        .acc_wstrb (acc_wstrb),
        .acc_rdata (tile_rdata[31:0]),
        .apply     (apply),
        .scan_en   (scan_en),
        .scan_in   (scan_in[1]),
        .scan_out  (tile_scan_out[0])
    );

    dbf_tile u_tile1 (
        .clk_tile  (clk_tile[1]),
        .rst_n     (rst_n_tile[1]),
        .elem_i    (elem_i[63:32]),
        .elem_q    (elem_q[63:32]),
        .sum_i     (tile_sum_i[31:16]),
        .sum_q     (tile_sum_q[31:16]),
        .acc_sel   (acc_sel[1]),
        .acc_op    (acc_op),
        .acc_index (acc_index),
        .acc_half  (acc_half),
        .acc_wdata (acc_wdata),
        .acc_wstrb (acc_wstrb),
        .acc_rdata (tile_rdata[63:32]),
        .apply     (apply),
        .scan_en   (scan_en),
        .scan_in   (scan_in[2]),
        .scan_out  (tile_scan_out[1])
    );

    dbf_tile u_tile2 (
        .clk_tile  (clk_tile[2]),
        .rst_n     (rst_n_tile[2]),
        .elem_i    (elem_i[95:64]),
        .elem_q    (elem_q[95:64]),
        .sum_i     (tile_sum_i[47:32]),
        .sum_q     (tile_sum_q[47:32]),
        .acc_sel   (acc_sel[2]),
        .acc_op    (acc_op),
        .acc_index (acc_index),
        .acc_half  (acc_half),
        .acc_wdata (acc_wdata),
        .acc_wstrb (acc_wstrb),
        .acc_rdata (tile_rdata[95:64]),
        .apply     (apply),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3]),
        .scan_out  (tile_scan_out[2])
    );

    dbf_tile u_tile3 (
        .clk_tile  (clk_tile[3]),
        .rst_n     (rst_n_tile[3]),
        .elem_i    (elem_i[127:96]),
        .elem_q    (elem_q[127:96]),
        .sum_i     (tile_sum_i[63:48]),
        .sum_q     (tile_sum_q[63:48]),
        .acc_sel   (acc_sel[3]),
        .acc_op    (acc_op),
        .acc_index (acc_index),
        .acc_half  (acc_half),
        .acc_wdata (acc_wdata),
        .acc_wstrb (acc_wstrb),
        .acc_rdata (tile_rdata[127:96]),
        .apply     (apply),
        .scan_en   (scan_en),
        .scan_in   (scan_in[4]),
        .scan_out  (tile_scan_out[3])
    );

    // ------------------------------------------------------------------------
    // Beam sum
    // ------------------------------------------------------------------------

    dbf_beam_sum u_sum (
        .clk            (clk_root),
        .rst_n          (rst_n_sample),
        .tile_sum_i     (tile_sum_i),
        .tile_sum_q     (tile_sum_q),
        .term           (tile_term),
        .scale          (tile_scale),
        .cascade_term   (cascade_term),
        .cascade_strobe (cascade_strobe),
        .beam_i         (beam_i),
        .beam_q         (beam_q),
        .beam_valid     (beam_valid),
        .beam_strobe    (beam_strobe)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains 0, 5 and 6 are stitched by scan insertion, which replaces these ties
    assign scan_out[0]   = 1'b0;
    assign scan_out[4:1] = tile_scan_out;
    assign scan_out[5]   = 1'b0;
    assign scan_out[6]   = 1'b0;

endmodule
