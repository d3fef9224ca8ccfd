// ----------------------------------------------------------------------------
// dbf_control.v : registers, sequencer and tile control of the top
// ----------------------------------------------------------------------------

module dbf_control (
    input  wire        clk_sample,
    input  wire        rst_n_sample,
    input  wire        clk_cfg,
    input  wire        rst_n_cfg,
    input  wire        cfg_phase,
    input  wire [15:0] axi_awaddr,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [15:0] axi_araddr,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    input  wire        casc_strobe,
    input  wire        casc_link_up,
    input  wire        casc_loss,
    input  wire [8:0]  casc_distance,
    input  wire        casc_phase,
    input  wire        casc_crossing,
    output wire        local_strobe,
    output wire [7:0]  casc_align,
    output wire        casc_sampler,
    output wire        casc_reset_n,
    output wire [3:0]  tile_gate_en,
    output wire [3:0]  tile_reset_n,
    output wire [3:0]  tile_term,
    output wire [31:0] tile_scale,
    output wire [3:0]  acc_sel,
    output wire [1:0]  acc_op,
    output wire [7:0]  acc_index,
    output wire        acc_half,
    output wire [31:0] acc_wdata,
    output wire [3:0]  acc_wstrb,
    input  wire [31:0] acc_rdata,
    output wire        apply
);

    // sequencer
    wire         apply_now;

    // register interface
    wire [4:0]   reg_address;
    wire         reg_write_access;
    wire         reg_write_enable;
    wire [31:0]  reg_rdata;
    wire         reg_error;

    // window interface
    wire         window_request;
    wire         window_write;
    wire [1:0]   window_tile;
    wire [7:0]   window_index;
    wire         window_half;
    wire [31:0]  write_data;
    wire [3:0]   write_strobe;
    wire         window_done;
    wire         window_error;
    wire [31:0]  window_rdata;

    // configuration
    wire [3:0]   tile_run;
    wire [7:0]   switch_delay;
    wire [4:0]   seq_len;
    wire [127:0] seq_table;
    wire         commit_pulse;
    wire         strobe_pulse;
    wire [3:0]   tile_reset_pulse;
    wire         lost_clear;
    wire         unsafe_clear;
    wire         overrun_clear;
    wire         table_written;
    wire [3:0]   table_write_index;
    wire         len_written;

    // sequencer
    wire [3:0]   seq_pos;
    wire [15:0]  switch_count;
    wire         overrun;
    wire [7:0]   active_index;
    wire [7:0]   shadow_index;
    wire         reload_all;

    // tile control
    wire [3:0]   active_request;
    wire [3:0]   shadow_request;
    wire [3:0]   accessible;
    wire [3:0]   member;
    wire [3:0]   in_step;
    wire [3:0]   holding;
    wire [3:0]   busy;
    wire [3:0]   grant_active;
    wire [3:0]   grant_shadow;
    wire [3:0]   reload_tile;
    wire [12:0]  tile_status;
    wire         commit_now;

    reg          committed;
    reg          casc_lost;
    reg          casc_unsafe;
    reg          local_strobe_reg;

    // ------------------------------------------------------------------------
    // clk_cfg domain
    // ------------------------------------------------------------------------

    dbf_axi_slave u_axi_slave (
        .clk              (clk_cfg),
        .rst_n            (rst_n_cfg),
        .axi_awaddr       (axi_awaddr),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_bresp        (axi_bresp),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_araddr       (axi_araddr),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .reg_address      (reg_address),
        .reg_write_access (reg_write_access),
        .reg_write_enable (reg_write_enable),
        .reg_rdata        (reg_rdata),
        .reg_error        (reg_error),
        .window_request   (window_request),
        .window_write     (window_write),
        .window_tile      (window_tile),
        .window_index     (window_index),
        .window_half      (window_half),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .window_done      (window_done),
        .window_error     (window_error),
        .window_rdata     (window_rdata)
    );

    assign tile_status = {committed, busy, tile_term, tile_gate_en & tile_reset_n};

    dbf_regs u_regs (
        .clk               (clk_cfg),
        .rst_n             (rst_n_cfg),
        .address           (reg_address),
        .write_access      (reg_write_access),
        .write_enable      (reg_write_enable),
        .byte0_data        (write_data[7:0]),
        .byte0_enable      (write_strobe[0]),
        .byte2_bit0        (write_data[16]),
        .byte2_enable      (write_strobe[2]),
        .read_data         (reg_rdata),
        .access_error      (reg_error),
        .tile_status       (tile_status),
        .casc_link_up      (casc_link_up),
        .casc_lost         (casc_lost),
        .casc_unsafe       (casc_unsafe),
        .casc_phase        (casc_phase),
        .casc_distance     (casc_distance),
        .seq_pos           (seq_pos),
        .switch_count      (switch_count),
        .overrun           (overrun),
        .tile_run          (tile_run),
        .tile_scale        (tile_scale),
        .casc_align        (casc_align),
        .casc_sampler      (casc_sampler),
        .switch_delay      (switch_delay),
        .seq_len           (seq_len),
        .seq_table         (seq_table),
        .commit_pulse      (commit_pulse),
        .strobe_pulse      (strobe_pulse),
        .tile_reset_pulse  (tile_reset_pulse),
        .lost_clear        (lost_clear),
        .unsafe_clear      (unsafe_clear),
        .overrun_clear     (overrun_clear),
        .table_written     (table_written),
        .table_write_index (table_write_index),
        .len_written       (len_written),
        .casc_reset_n      (casc_reset_n)
    );

    // ------------------------------------------------------------------------
    // clk_sample domain
    // ------------------------------------------------------------------------

    // Single-cycle actions from clk_cfg last two clk_sample cycles, so each
    // is taken only in the cycle that starts on a clk_cfg edge.
    assign commit_now = commit_pulse && cfg_phase;

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            committed        <= 1'b0;
            casc_lost        <= 1'b0;
            casc_unsafe      <= 1'b0;
            local_strobe_reg <= 1'b0;
        end else begin
            local_strobe_reg <= strobe_pulse && cfg_phase;
            if (commit_now) begin
                committed <= 1'b1;
            end
            if (casc_loss) begin
                casc_lost <= 1'b1;
            end else if (lost_clear && cfg_phase) begin
                casc_lost <= 1'b0;
            end
            if (casc_crossing) begin
                casc_unsafe <= 1'b1;
            end else if (unsafe_clear && cfg_phase) begin
                casc_unsafe <= 1'b0;
            end
        end
    end

    assign local_strobe = local_strobe_reg;

    dbf_sequencer u_sequencer (
        .clk               (clk_sample),
        .rst_n             (rst_n_sample),
        .cfg_phase         (cfg_phase),
        .strobe            (casc_strobe),
        .switch_delay      (switch_delay),
        .seq_len           (seq_len),
        .seq_table         (seq_table),
        .table_written     (table_written),
        .table_write_index (table_write_index),
        .len_written       (len_written),
        .overrun_clear     (overrun_clear),
        .grant_active      (|grant_active),
        .grant_shadow      (|grant_shadow),
        .in_step           (|in_step),
        .holding           (|holding),
        .apply_early       (apply),
        .apply             (apply_now),
        .position          (seq_pos),
        .switch_count      (switch_count),
        .overrun           (overrun),
        .active_index      (active_index),
        .shadow_index      (shadow_index),
        .reload_all        (reload_all)
    );

    dbf_access u_access (
        .clk            (clk_sample),
        .rst_n          (rst_n_sample),
        .active_request (active_request),
        .shadow_request (shadow_request),
        .accessible     (accessible),
        .member         (member),
        .active_index   (active_index),
        .shadow_index   (shadow_index),
        .window_request (window_request),
        .window_write   (window_write),
        .window_tile    (window_tile),
        .window_index   (window_index),
        .window_half    (window_half),
        .window_wdata   (write_data),
        .window_wstrb   (write_strobe),
        .window_done    (window_done),
        .window_error   (window_error),
        .window_rdata   (window_rdata),
        .grant_active   (grant_active),
        .grant_shadow   (grant_shadow),
        .reload         (reload_tile),
        .acc_sel        (acc_sel),
        .acc_op         (acc_op),
        .acc_index      (acc_index),
        .acc_half       (acc_half),
        .acc_wdata      (acc_wdata),
        .acc_wstrb      (acc_wstrb),
        .acc_rdata      (acc_rdata)
    );

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : g_tile
            dbf_tile_ctrl u_tile_ctrl (
                .clk            (clk_sample),
                .rst_n          (rst_n_sample),
                .run            (tile_run[tile]),
                .reset_request  (tile_reset_pulse[tile] && cfg_phase),
                .commit         (commit_now),
                .committed      (committed),
                .apply          (apply_now),
                .reload         (reload_all || reload_tile[tile]),
                .bus_select     (acc_sel[tile]),
                .grant_active   (grant_active[tile]),
                .grant_shadow   (grant_shadow[tile]),
                .gate_en        (tile_gate_en[tile]),
                .reset_n        (tile_reset_n[tile]),
                .term           (tile_term[tile]),
                .active_request (active_request[tile]),
                .shadow_request (shadow_request[tile]),
                .accessible     (accessible[tile]),
                .member         (member[tile]),
                .in_step        (in_step[tile]),
                .holding        (holding[tile]),
                .busy           (busy[tile])
            );
        end
    endgenerate

endmodule
