// ----------------------------------------------------------------------------
// dbf_reset_ctrl.v : per-domain reset synchronizers
// ----------------------------------------------------------------------------

module dbf_reset_ctrl (
    input  wire       rst_n,
    input  wire       scan_mode,
    input  wire       clk_root,
    input  wire       clk_cfg,
    input  wire       clk_casc_root,
    input  wire [3:0] clk_tile,
    input  wire       casc_reset_n,
    input  wire [3:0] tile_reset_n,
    output wire       rst_n_sample,
    output wire       rst_n_cfg,
    output wire       rst_n_casc,
    output wire [3:0] rst_n_tile
);

    // Top clk_sample domain
    dbf_reset_sync u_sync_sample (
        .clk       (clk_root),
        .rst_n     (rst_n),
        .clear_n   (1'b1),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_sample)
    );

    // Configuration domain
    dbf_reset_sync u_sync_cfg (
        .clk       (clk_cfg),
        .rst_n     (rst_n),
        .clear_n   (1'b1),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_cfg)
    );

    // Cascade domain
    dbf_reset_sync u_sync_casc (
        .clk       (clk_casc_root),
        .rst_n     (rst_n),
        .clear_n   (casc_reset_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_casc)
    );

    // Tile domains, each on its own gated branch
    dbf_reset_sync u_sync_tile0 (
        .clk       (clk_tile[0]),
        .rst_n     (rst_n),
        .clear_n   (tile_reset_n[0]),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_tile[0])
    );

    dbf_reset_sync u_sync_tile1 (
        .clk       (clk_tile[1]),
        .rst_n     (rst_n),
        .clear_n   (tile_reset_n[1]),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_tile[1])
    );

    dbf_reset_sync u_sync_tile2 (
        .clk       (clk_tile[2]),
        .rst_n     (rst_n),
        .clear_n   (tile_reset_n[2]),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_tile[2])
    );

    dbf_reset_sync u_sync_tile3 (
        .clk       (clk_tile[3]),
        .rst_n     (rst_n),
        .clear_n   (tile_reset_n[3]),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n_tile[3])
    );

endmodule
