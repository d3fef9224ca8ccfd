// ----------------------------------------------------------------------------
// dbf_casc_align.v : cascade capture, alignment buffer and link state
// ----------------------------------------------------------------------------

module dbf_casc_align (
    input  wire        clk_casc,
    input  wire        rst_n_casc,
    input  wire [15:0] casc_i,
    input  wire [15:0] casc_q,
    input  wire        casc_valid,
    input  wire        casc_strobe,
    input  wire        clk_sample,
    input  wire        rst_n_sample,
    input  wire        scan_mode,
    input  wire [7:0]  align,
    input  wire        sampler,
    input  wire        local_strobe,
    output reg  [31:0] cascade_term,
    output reg         cascade_strobe,
    output reg         link_up,
    output reg         loss,
    output reg  [8:0]  distance,
    output reg         phase,
    output wire        crossing
);

    // ------------------------------------------------------------------------
    // Cascade clock domain
    // ------------------------------------------------------------------------

    reg  [15:0] capture_i;
    reg  [15:0] capture_q;
    reg         capture_valid;
    reg         capture_strobe;
    reg         write_enable;
    reg  [8:0]  wcnt;
    reg  [8:0]  wcnt_gray;

    wire [8:0]  wcnt_next;
    wire [31:0] write_data;

    assign wcnt_next = wcnt + 9'd1;

    // Capture and write count
    always @(posedge clk_casc or negedge rst_n_casc) begin
        if (!rst_n_casc) begin
            capture_i      <= 16'd0;
            capture_q      <= 16'd0;
            capture_valid  <= 1'b0;
            capture_strobe <= 1'b0;
            write_enable   <= 1'b0;
            wcnt           <= 9'd0;
            wcnt_gray      <= 9'd0;
        end else begin
            capture_i      <= casc_i;
            capture_q      <= casc_q;
            capture_valid  <= casc_valid;
            capture_strobe <= casc_strobe;
            write_enable   <= 1'b1;
            if (write_enable) begin
                wcnt      <= wcnt_next;
                wcnt_gray <= wcnt_next ^ (wcnt_next >> 1);
            end
        end
    end

    assign write_data = capture_valid ? {capture_i, capture_q} : 32'd0;

    // ------------------------------------------------------------------------
    // Alignment buffer
    // ------------------------------------------------------------------------

    reg  [8:0]  read_count;
    wire [31:0] read_word;
    wire [1:0]  read_flags;

    dbf_sram_dp256x32 u_buffer (
        .clk_write    (clk_casc),
        .write_enable (write_enable),
        .write_addr   (wcnt[7:0]),
        .write_data   (write_data),
        .clk_read     (clk_sample),
        .read_enable  (link_up),
        .read_addr    (read_count[7:0]),
        .read_data    (read_word)
    );

    dbf_casc_flags u_flags (
        .clk_write    (clk_casc),
        .rst_n_write  (rst_n_casc),
        .write_enable (write_enable),
        .write_addr   (wcnt[7:0]),
        .write_data   ({capture_strobe, wcnt[8]}),
        .clk_read     (clk_sample),
        .rst_n_read   (rst_n_sample),
        .read_addr    (read_count[7:0]),
        .read_data    (read_flags)
    );

    // ------------------------------------------------------------------------
    // Count crossing
    // ------------------------------------------------------------------------

    wire [8:0] sync_gray;
    reg  [8:0] ws_binary;
    reg  [8:0] ws;
    reg  [8:0] ws_last;
    wire       clk_fall;
    wire       parity_fall;
    reg        parity;

    dbf_sync2 #(
        .WIDTH (9)
    ) u_sync_count (
        .clk   (clk_sample),
        .rst_n (rst_n_sample),
        .d     (wcnt_gray),
        .q     (sync_gray)
    );

    // Gray to binary, registered to keep the XOR chain out of the compares
    integer bit_index;
    always @(*) begin
        ws_binary[8] = sync_gray[8];
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            ws_binary[bit_index] = ws_binary[bit_index + 1] ^ sync_gray[bit_index];
        end
    end

    // Falling-edge sampler of the count parity. The kit has no negative-edge
    // flop, so the stages are rising-edge flops on an inverted clk_sample.
    dbf_clock_inv u_fall_clock (
        .clk_in    (clk_sample),
        .test_mode (scan_mode),
        .clk_out   (clk_fall)
    );

    // The sampler's reset comes from a register of its own beside it,
    // released one cycle after rst_n_sample. rst_n_sample leaves a rising
    // edge and reaches the sampler half a period later, which its fanout
    // tree across the die did not meet (recovery -0.46 ns); the local
    // register drives two pins. In scan mode the reset passes from rst_n, as
    // every reset synchronizer's does, so that shifting never resets the
    // sampler.
    reg  fall_rst_reg;
    wire rst_n_fall;

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            fall_rst_reg <= 1'b0;
        end else begin
            fall_rst_reg <= 1'b1;
        end
    end

    assign rst_n_fall = scan_mode ? rst_n_sample : fall_rst_reg;

    dbf_sync2 #(
        .WIDTH (1)
    ) u_sync_parity (
        .clk   (clk_fall),
        .rst_n (rst_n_fall),
        .d     (wcnt[0]),
        .q     (parity_fall)
    );

    // ws holds the count taken at a rising edge, and parity the count's
    // parity taken half a period later. The path into parity is half a
    // period long.
    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            ws     <= 9'd0;
            parity <= 1'b0;
        end else begin
            ws     <= ws_binary;
            parity <= parity_fall;
        end
    end

    // ------------------------------------------------------------------------
    // Samplers and phase
    // ------------------------------------------------------------------------

    wire       phase_now;
    wire [8:0] wf;
    wire [8:0] wf_last;
    wire       rise_step;
    wire       fall_step;
    wire [8:0] count;
    wire       step;
    wire       other_step;
    reg        miss_held;
    reg  [1:0] other_held;

    // The falling sampler's count is ws or ws + 1, and the parity tells
    // which. It is ws + 1 when a clk_casc edge lies in the first half of
    // the clk_sample period, which is the measured phase.
    assign phase_now = ws[0] ^ parity;
    assign wf        = ws + {8'd0, phase_now};
    assign wf_last   = ws_last + {8'd0, phase};

    assign rise_step  = (ws == ws_last + 9'd1);
    assign fall_step  = (wf == wf_last + 9'd1);
    assign count      = sampler ? wf : ws;
    assign step       = sampler ? fall_step : rise_step;
    assign other_step = sampler ? rise_step : fall_step;

    // A missed or double step of the selected sampler while the other steps
    // evenly in the cycles around it means that the clk_casc edge crossed
    // the selected sampler's decision point. A stop or a reset of the
    // cascade domain upsets both samplers within a cycle of each other.
    assign crossing = miss_held && (&other_held) && other_step;

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            phase      <= 1'b0;
            miss_held  <= 1'b0;
            other_held <= 2'b00;
        end else begin
            phase      <= phase_now;
            miss_held  <= !step;
            other_held <= {other_held[0], other_step};
        end
    end

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    reg  [7:0] step_count;
    reg  [8:0] expected;
    wire       link_start;
    wire       in_window;
    wire       stale;
    wire       lost_now;
    wire       keep;

    assign link_start = !link_up && step && (step_count == 8'd255);

    // The window allows one missed or extra step so that a cascade edge on
    // the sampling edge raises no false loss.
    assign in_window = (count == expected) || (count == expected - 9'd1) || (count == expected + 9'd1);

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            ws_last    <= 9'd0;
            step_count <= 8'd0;
            link_up    <= 1'b0;
            loss       <= 1'b0;
            read_count <= 9'd0;
            expected   <= 9'd0;
            distance   <= 9'd0;
        end else begin
            ws_last <= ws;

            if (link_up || !step) begin
                step_count <= 8'd0;
            end else begin
                step_count <= step_count + 8'd1;
            end

            link_up <= link_start || (link_up && !lost_now);
            loss    <= lost_now;

            // r is loaded one cycle ahead, so that in the first linked cycle
            // it trails the count by A - 3 when the count steps as expected.
            // The falling sampler trails by one word more, so that its lag
            // never falls below the rising sampler's.
            if (link_start) begin
                read_count <= count + 9'd4 - {1'b0, align} - {8'd0, sampler};
                expected   <= count + 9'd1;
                distance   <= {1'b0, align} - 9'd3 + {8'd0, sampler};
            end else begin
                read_count <= read_count + 9'd1;
                expected   <= expected + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    reg        read_lap_d1;
    reg        read_lap_d2;
    reg        read_valid_d1;
    reg        read_valid_d2;
    wire [1:0] flags_cr;
    reg  [31:0] word_cr;

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            read_lap_d1   <= 1'b0;
            read_lap_d2   <= 1'b0;
            read_valid_d1 <= 1'b0;
            read_valid_d2 <= 1'b0;
            word_cr       <= 32'd0;
        end else begin
            read_lap_d1   <= read_count[8];
            read_lap_d2   <= read_lap_d1;
            read_valid_d1 <= link_up;
            read_valid_d2 <= read_valid_d1;
            word_cr       <= read_word;
        end
    end

    // the flag array's own two-stage read already lands in cycle j + 2
    assign flags_cr = read_flags;

    // Loss and cascade term
    assign stale    = flags_cr[0] ^ read_lap_d2;
    assign lost_now = link_up && ((read_valid_d2 && stale) || !in_window);
    assign keep     = link_up && read_valid_d2 && !stale && in_window;

    always @(posedge clk_sample or negedge rst_n_sample) begin
        if (!rst_n_sample) begin
            cascade_term   <= 32'd0;
            cascade_strobe <= 1'b0;
        end else begin
            cascade_term   <= keep ? word_cr : 32'd0;
            cascade_strobe <= (keep && flags_cr[1]) || local_strobe;
        end
    end

endmodule
