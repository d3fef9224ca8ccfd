// ----------------------------------------------------------------------------
// dbf_clock_ctrl.v : clock roots, tile gates and cfg divider
// ----------------------------------------------------------------------------

module dbf_clock_ctrl (
    input  wire       clk_sample,
    input  wire       clk_casc,
    input  wire       clk_scan,
    input  wire       scan_mode,
    input  wire       rst_n_sample,
    input  wire [3:0] tile_gate_en,
    output wire       clk_root,
    output wire [3:0] clk_tile,
    output wire       clk_cfg,
    output wire       clk_cfg_port,
    output wire       clk_casc_root,
    output wire       clk_beam,
    output wire       cfg_phase
);

    // Sample root
    dbf_clock_mux u_sample_mux (
        .clk_func  (clk_sample),
        .clk_test  (clk_scan),
        .test_mode (scan_mode),
        .clk_out   (clk_root)
    );

    // Tile gates
    dbf_clock_gate u_gate_tile0 (
        .clk         (clk_root),
        .enable      (tile_gate_en[0]),
        .test_enable (scan_mode),
        .clk_gated   (clk_tile[0])
    );

    dbf_clock_gate u_gate_tile1 (
        .clk         (clk_root),
        .enable      (tile_gate_en[1]),
        .test_enable (scan_mode),
        .clk_gated   (clk_tile[1])
    );

    dbf_clock_gate u_gate_tile2 (
        .clk         (clk_root),
        .enable      (tile_gate_en[2]),
        .test_enable (scan_mode),
        .clk_gated   (clk_tile[2])
    );

    dbf_clock_gate u_gate_tile3 (
        .clk         (clk_root),
        .enable      (tile_gate_en[3]),
        .test_enable (scan_mode),
        .clk_gated   (clk_tile[3])
    );

    // Configuration clock divider
    reg  cfg_divider;
    wire cfg_divided;

    always @(posedge clk_root or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            cfg_divider <= 1'b0;
        end else begin
            cfg_divider <= ~cfg_divider;
        end
    end

    // clk_cfg rises when the divider goes from 0 to 1, so the divider's
    // state is also the phase flag of the sample cycle that starts on that
    // edge. The flag comes from a register of its own that toggles with the
    // divider from the same reset, so that the divider drives the clk_cfg
    // clock alone. The divider is clocked at the root of clk_root, ahead of
    // the balanced registers, for clk_cfg to reach its registers with them;
    // read as data, its output was launched there and missed setup by
    // 0.63 ns (design review L2). The flag register sits on the balanced
    // tree like the registers that read it.
    reg  cfg_phase_reg;

    always @(posedge clk_root or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            cfg_phase_reg <= 1'b0;
        end else begin
            cfg_phase_reg <= ~cfg_phase_reg;
        end
    end

    assign cfg_phase = cfg_phase_reg;

    dbf_clock_buf u_cfg_gate (
        .clk_in  (cfg_divider),
        .clk_out (cfg_divided)
    );

    dbf_clock_mux u_cfg_mux (
        .clk_func  (cfg_divided),
        .clk_test  (clk_scan),
        .test_mode (scan_mode),
        .clk_out   (clk_cfg)
    );

    dbf_clock_buf u_cfg_out (
        .clk_in  (clk_cfg),
        .clk_out (clk_cfg_port)
    );

    // Cascade root
    dbf_clock_mux u_casc_mux (
        .clk_func  (clk_casc),
        .clk_test  (clk_scan),
        .test_mode (scan_mode),
        .clk_out   (clk_casc_root)
    );

    // Forwarded beam clock
    dbf_clock_buf u_beam_clk (
        .clk_in  (clk_root),
        .clk_out (clk_beam)
    );

endmodule
