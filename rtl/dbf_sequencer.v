// ----------------------------------------------------------------------------
// dbf_sequencer.v : strobe to apply timing and beam-state table position
// ----------------------------------------------------------------------------

module dbf_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_phase,
    input  wire         strobe,
    input  wire [7:0]   switch_delay,
    input  wire [4:0]   seq_len,
    input  wire [127:0] seq_table,
    input  wire         table_written,
    input  wire [3:0]   table_write_index,
    input  wire         len_written,
    input  wire         overrun_clear,
    input  wire         grant_active,
    input  wire         grant_shadow,
    input  wire         in_step,
    input  wire         holding,
    output reg          apply_early,
    output reg          apply,
    output reg  [3:0]   position,
    output reg  [15:0]  switch_count,
    output reg          overrun,
    output wire [7:0]   active_index,
    output wire [7:0]   shadow_index,
    output wire         reload_all
);

    reg        pending;
    reg [7:0]  delay_count;
    reg [4:0]  length;
    reg [3:0]  next_position;
    reg [7:0]  held_active;
    reg [7:0]  held_shadow;
    reg [3:0]  shadow_valid;
    reg [31:0] shadow_stages;

    wire       strobe_taken;
    wire       fresh;
    wire [3:0] stepped_position;
    wire [3:0] after_position;
    wire [4:0] after_count;
    wire [3:0] active_position;
    wire [3:0] shadow_position;
    wire [7:0] table_active;

    // ------------------------------------------------------------------------
    // Table position arithmetic
    // ------------------------------------------------------------------------

    // Remainder of value / length by restoring division. SEQ_POS can exceed
    // the length after a SEQ_LEN write, so a compare against the length alone
    // is not enough.
    function [3:0] wrap;
        input [4:0] value;
        input [4:0] modulus;
        reg   [8:0] remainder;
        reg   [8:0] divisor;
        integer     shift;
        begin
            remainder = {4'd0, value};
            for (shift = 4; shift >= 0; shift = shift - 1) begin
                divisor = {4'd0, modulus} << shift;
                if (remainder >= divisor) begin
                    remainder = remainder - divisor;
                end
            end
            wrap = remainder[3:0];
        end
    endfunction

    // The sequencer counts with SEQ_LEN of the cycle before (length), and
    // next_position is registered from the stepped SEQ_POS and SEQ_LEN, so
    // both positions always follow one length. A SEQ_LEN write is used from
    // the cycle after it takes effect, by the reload that it requests. The
    // position after next is below the length already, so one compare
    // wraps it.
    assign stepped_position = apply ? next_position : position;
    assign after_count      = {1'b0, next_position} + 5'd1;
    assign after_position   = (after_count == length) ? 4'd0 : after_count[3:0];

    // Indices for a load issued in the next cycle, which sees SEQ_POS as
    // stepped when this cycle is an apply
    assign active_position = apply ? next_position : position;
    assign shadow_position = apply ? after_position : next_position;
    assign table_active    = seq_table[8*active_position +: 8];
    assign shadow_index    = seq_table[8*shadow_position +: 8];

    // An active load takes the state of the tiles that hold one, so that a
    // restarting tile joins them whatever table write lands around its loads.
    // With no tile holding a state (after a commit, or with every tile
    // stopped) it takes SEQ_TABLE[SEQ_POS].
    assign fresh        = !in_step && !holding;
    assign active_index = fresh ? table_active : held_active;

    assign reload_all = cfg_phase && (len_written || (table_written && (table_write_index == next_position)));

    // ------------------------------------------------------------------------
    // States held by the tiles
    // ------------------------------------------------------------------------

    // Every shadow load goes to every tile that is clocked and out of reset,
    // and it lands at the end of its fourth cycle after the grant, so
    // held_shadow is the state in their shadows on each edge. An apply copies
    // it into held_active; a load that lands on the apply edge comes after.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_valid  <= 4'd0;
            shadow_stages <= 32'd0;
            held_shadow   <= 8'd0;
            held_active   <= 8'd0;
        end else begin
            shadow_valid  <= {shadow_valid[2:0], grant_shadow};
            shadow_stages <= {shadow_stages[23:0], shadow_index};
            if (shadow_valid[3]) begin
                held_shadow <= shadow_stages[31:24];
            end
            if (grant_active && fresh) begin
                held_active <= table_active;
            end else if (apply && in_step) begin
                held_active <= held_shadow;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Switch timing
    // ------------------------------------------------------------------------

    assign strobe_taken = strobe && !pending;

    // The tiles register their apply input, so they get it one cycle before
    // the apply cycle a, and the sequencer's own apply follows it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 1'b0;
            delay_count <= 8'd0;
            apply_early <= 1'b0;
            apply       <= 1'b0;
        end else begin
            apply_early <= 1'b0;
            apply       <= apply_early;
            if (strobe_taken) begin
                pending     <= 1'b1;
                delay_count <= switch_delay;
                if (switch_delay == 8'd0) begin
                    apply_early <= 1'b1;
                end
            end else if (apply) begin
                pending <= 1'b0;
            end else if (pending && (delay_count != 8'd0)) begin
                delay_count <= delay_count - 8'd1;
                if (delay_count == 8'd1) begin
                    apply_early <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position and switch count
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length        <= 5'd1;
            position      <= 4'd0;
            next_position <= 4'd0;
            switch_count  <= 16'd0;
        end else begin
            length        <= seq_len;
            position      <= stepped_position;
            next_position <= wrap({1'b0, stepped_position} + 5'd1, seq_len);
            if (apply) begin
                switch_count <= switch_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Overrun
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
        end else if (strobe && pending) begin
            overrun <= 1'b1;
        end else if (overrun_clear && cfg_phase) begin
            overrun <= 1'b0;
        end
    end

endmodule
