// ----------------------------------------------------------------------------
// dbf_tile_ctrl.v : stop, restart and commit sequencing of one tile
// ----------------------------------------------------------------------------

module dbf_tile_ctrl (
    input  wire clk,
    input  wire rst_n,
    input  wire run,
    input  wire reset_request,
    input  wire commit,
    input  wire committed,
    input  wire apply,
    input  wire reload,
    input  wire bus_select,
    input  wire grant_active,
    input  wire grant_shadow,
    output reg  gate_en,
    output reg  reset_n,
    output reg  term,
    output wire active_request,
    output wire shadow_request,
    output wire accessible,
    output wire member,
    output wire in_step,
    output reg  holding,
    output wire busy
);

    // ------------------------------------------------------------------------
    // States and steps
    // ------------------------------------------------------------------------

    localparam STOPPED  = 2'd0;
    localparam RESTART  = 2'd1;
    localparam RUNNING  = 2'd2;
    localparam STOPPING = 2'd3;

    // Steps count from 1 in the cycle after the restart or commit request
    localparam STEP_RELEASE = 9'd1;
    localparam STEP_LOADS   = 9'd3;
    localparam STEP_TERM    = 9'd294;

    reg [1:0] state;
    reg [8:0] step;
    reg [1:0] hold;
    reg [2:0] history;
    reg       active_flag;
    reg       shadow_flag;
    reg       loading;
    reg       active_issued;
    reg       shadow_issued;
    reg [2:0] settle;
    reg       loaded;

    wire live;
    wire stop_now;
    wire included;
    wire loads_complete;
    wire loads_ready;
    wire prefetch_target;
    wire quiet;
    wire repeat_loads;
    wire shadow_set;

    // ------------------------------------------------------------------------
    // Conditions
    // ------------------------------------------------------------------------

    assign live     = (state == RESTART) || (state == RUNNING);
    assign stop_now = live && (!run || reset_request);
    assign included = (state == RUNNING) || ((state == RESTART) && reset_n);

    assign loads_complete  = shadow_issued && (settle == 3'd0);
    assign loads_ready     = loading ? loads_complete : loaded;
    assign prefetch_target = live && reset_n && loads_ready && !stop_now;

    // A load shadow completes at the end of its fourth cycle, so an apply
    // from the active load's grant up to that cycle would copy a stale shadow
    // or be overwritten by the load.
    assign repeat_loads = apply && loading && (active_issued || grant_active) && !loads_complete;

    assign member  = included && !stop_now;
    assign in_step = prefetch_target;

    assign quiet      = !bus_select && (history == 3'b000);
    assign shadow_set = (apply && prefetch_target && !grant_shadow) || (reload && included);

    // ------------------------------------------------------------------------
    // Requests and status
    // ------------------------------------------------------------------------

    assign active_request = active_flag && !stop_now;
    assign shadow_request = (shadow_flag || (apply && prefetch_target)) && !stop_now;
    assign accessible     = live && reset_n && (loaded || (loading && loads_complete)) && !stop_now;
    assign busy           = (state == RESTART) || (state == STOPPING) || ((state == STOPPED) && run);

    // ------------------------------------------------------------------------
    // Command history
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 3'b000;
        end else begin
            history <= {history[1:0], bus_select};
        end
    end

    // ------------------------------------------------------------------------
    // Timeline
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STOPPED;
            step          <= 9'd0;
            hold          <= 2'd0;
            gate_en       <= 1'b0;
            reset_n       <= 1'b0;
            term          <= 1'b0;
            active_flag   <= 1'b0;
            shadow_flag   <= 1'b0;
            loading       <= 1'b0;
            active_issued <= 1'b0;
            shadow_issued <= 1'b0;
            settle        <= 3'd0;
            loaded        <= 1'b0;
            holding       <= 1'b0;
        end else if (state == STOPPED) begin

            // restart
            if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end else if (run) begin
                state         <= RESTART;
                step          <= 9'd1;
                gate_en       <= 1'b1;
                loading       <= 1'b1;
                loaded        <= 1'b0;
                active_issued <= 1'b0;
                shadow_issued <= 1'b0;
                settle        <= 3'd0;
            end

        end else if (state == STOPPING) begin

            // close the gate, then assert reset
            if (!gate_en) begin
                reset_n <= 1'b0;
                state   <= STOPPED;
                hold    <= 2'd2;
            end else if (quiet) begin
                gate_en <= 1'b0;
            end

        end else if (stop_now) begin

            // stop request
            state         <= STOPPING;
            term          <= 1'b0;
            active_flag   <= 1'b0;
            shadow_flag   <= 1'b0;
            loading       <= 1'b0;
            loaded        <= 1'b0;
            active_issued <= 1'b0;
            shadow_issued <= 1'b0;
            settle        <= 3'd0;
            holding       <= 1'b0;
            if (quiet) begin
                gate_en <= 1'b0;
            end

        end else if (commit && included) begin

            // commit restarts the load and refill steps
            state         <= RESTART;
            step          <= 9'd1;
            term          <= 1'b0;
            active_flag   <= 1'b0;
            shadow_flag   <= 1'b0;
            loading       <= 1'b1;
            active_issued <= 1'b0;
            shadow_issued <= 1'b0;
            settle        <= 3'd0;
            holding       <= 1'b0;

        end else begin

            // load grants
            if (grant_active) begin
                active_flag <= 1'b0;
                holding     <= 1'b1;
                if (loading) begin
                    active_issued <= 1'b1;
                end
            end

            if (grant_shadow) begin
                shadow_flag <= 1'b0;
            end

            // Only the first shadow load after the active one is the tile's
            // own; a reload granted later must not restart the settle count
            if (grant_shadow && loading && active_issued && !shadow_issued) begin
                shadow_issued <= 1'b1;
                settle        <= 3'd4;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end

            if (shadow_set) begin
                shadow_flag <= 1'b1;
            end

            // load completion and repeat
            if (loading && loads_complete) begin
                loading <= 1'b0;
                loaded  <= 1'b1;
            end

            if (repeat_loads) begin
                active_flag   <= 1'b1;
                shadow_flag   <= 1'b1;
                active_issued <= 1'b0;
                shadow_issued <= 1'b0;
                settle        <= 3'd0;
                holding       <= 1'b0;
            end

            // restart and refill steps
            if (state == RESTART) begin
                step <= step + 9'd1;
                if (step == STEP_RELEASE) begin
                    reset_n <= 1'b1;
                end
                if (step == STEP_LOADS) begin
                    active_flag <= 1'b1;
                    shadow_flag <= 1'b1;
                end
                if (step == STEP_TERM) begin
                    state <= RUNNING;
                    term  <= committed;
                end
            end

        end
    end

endmodule
