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
    output reg          apply_early,
    output reg          apply,
    output reg  [3:0]   position,
    output reg  [15:0]  switch_count,
    output reg          overrun,
    output wire [7:0]   active_index,
    output wire [7:0]   shadow_index,
    output wire         reload_all
);

    reg       pending;
    reg [7:0] delay_count;
    reg [3:0] position_next;
    reg [3:0] position_after;

    wire       strobe_taken;
    wire [3:0] active_position;
    wire [3:0] shadow_position;
    wire [3:0] next_from_position;
    wire [3:0] after_from_next;
    wire [3:0] after_from_after;

    // ------------------------------------------------------------------------
    // Table position arithmetic
    // ------------------------------------------------------------------------

    // Remainder of value / length by restoring division. SEQ_POS can exceed
    // the length after a SEQ_LEN write, so a compare against the length alone
    // is not enough.
    function [3:0] wrap;
        input [4:0] value;
        input [4:0] length;
        reg   [8:0] remainder;
        reg   [8:0] divisor;
        integer     shift;
        begin
            remainder = {4'd0, value};
            for (shift = 4; shift >= 0; shift = shift - 1) begin
                divisor = {4'd0, length} << shift;
                if (remainder >= divisor) begin
                    remainder = remainder - divisor;
                end
            end
            wrap = remainder[3:0];
        end
    endfunction

    assign next_from_position = wrap({1'b0, position} + 5'd1, seq_len);
    assign after_from_next    = wrap({1'b0, position_next} + 5'd1, seq_len);
    assign after_from_after   = wrap({1'b0, position_after} + 5'd1, seq_len);

    // Indices for a load issued in the next cycle, which sees SEQ_POS as
    // stepped when this cycle is an apply
    assign active_position = apply ? position_next : position;
    assign shadow_position = apply ? position_after : position_next;
    assign active_index    = seq_table[8*active_position +: 8];
    assign shadow_index    = seq_table[8*shadow_position +: 8];

    assign reload_all = cfg_phase && (len_written || (table_written && (table_write_index == position_next)));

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
            position       <= 4'd0;
            position_next  <= 4'd0;
            position_after <= 4'd0;
            switch_count   <= 16'd0;
        end else if (apply) begin
            position       <= position_next;
            position_next  <= position_after;
            position_after <= after_from_after;
            switch_count   <= switch_count + 16'd1;
        end else begin
            position_next  <= next_from_position;
            position_after <= after_from_next;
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
