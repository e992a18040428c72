// ============================================================================
// cfu_wr_port.sv : write beat output buffer for one channel
// ============================================================================

module cfu_wr_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // row read from the write buffer
    input  logic         row_read,
    input  logic         row_odd,
    input  logic [255:0] row_data,
    output logic         drain_room,

    // channel write port
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic [127:0] wr_data,
    output logic         wr_last,

    // last beat of a line transferred, for the credit return
    output logic         line_done
);

    // The macro keeps a row on row_data until its next read, so that row
    // serves as storage behind the two-entry buffer. low_pending and
    // high_pending mark its beats that have not yet moved into the buffer.
    logic         next_valid;
    logic [127:0] next_data;
    logic         next_last;
    logic         low_pending;
    logic         high_pending;
    logic         pending_odd;

    logic         pop;
    logic         keep_head;
    logic         first_valid;
    logic [127:0] first_data;
    logic         first_last;
    logic         second_valid;
    logic         head_load;
    logic         next_from_first;
    logic         next_load;
    logic         take_first;
    logic         take_second;
    logic [3:0]   held;
    logic         held_none;
    logic         held_three;

    // ------------------------------------------------------------------------
    // Beat selection
    // ------------------------------------------------------------------------
    assign pop          = wr_valid & wr_ready;
    assign keep_head    = wr_valid & !wr_ready;
    assign first_valid  = low_pending | high_pending;
    assign first_data   = low_pending ? row_data[127:0] : row_data[255:128];
    assign first_last   = !low_pending & pending_odd;
    assign second_valid = low_pending & high_pending;

    // The next entry takes the first pending beat when exactly one of the
    // head and next entries stays occupied, and the second when both empty.
    assign head_load       = !keep_head & (next_valid | first_valid);
    assign next_from_first = keep_head ^ next_valid;
    assign next_load       = next_from_first ? first_valid : (!keep_head & second_valid);
    assign take_first      = first_valid & !(keep_head & next_valid);
    assign take_second     = second_valid & !keep_head & !next_valid;

    // ------------------------------------------------------------------------
    // Room for a row read
    // ------------------------------------------------------------------------
    // A read granted now reaches row_data two edges later, when every beat
    // held or in flight must already fit in the two entries. The count is
    // written out as gates, since it leads a long path into the arbiter.
    assign held       = {wr_valid, next_valid, low_pending, high_pending};
    assign held_none  = !(|held);
    assign held_three = (held[0] & held[1] & held[2]) | (held[0] & held[1] & held[3]) | (held[0] & held[2] & held[3]) | (held[1] & held[2] & held[3]);
    assign drain_room = row_read ? held_none : !held_three;

    // ------------------------------------------------------------------------
    // Valid and last bits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid     <= 1'b0;
            wr_last      <= 1'b0;
            next_valid   <= 1'b0;
            next_last    <= 1'b0;
            low_pending  <= 1'b0;
            high_pending <= 1'b0;
            pending_odd  <= 1'b0;
            line_done    <= 1'b0;
        end else begin
            wr_valid  <= keep_head | next_valid | first_valid;
            line_done <= pop & wr_last;

            if (head_load) begin
                wr_last <= next_valid ? next_last : first_last;
            end

            if (next_from_first) begin
                next_valid <= first_valid | (keep_head & next_valid);
            end else begin
                next_valid <= (keep_head & next_valid) | (!keep_head & second_valid);
            end

            if (next_load) begin
                next_last <= next_from_first ? first_last : pending_odd;
            end

            if (row_read) begin
                low_pending  <= 1'b1;
                high_pending <= 1'b1;
                pending_odd  <= row_odd;
            end else begin
                if (take_first && low_pending) begin
                    low_pending <= 1'b0;
                end
                if ((take_first && !low_pending) || take_second) begin
                    high_pending <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat registers
    // ------------------------------------------------------------------------
    logic head_clk;
    logic next_clk;

    cfu_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    cfu_clock_gate u_next_gate (
        .clk       (clk),
        .enable    (next_load),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always_ff @(posedge head_clk) begin
        if (next_valid) begin
            wr_data <= next_data;
        end else begin
            wr_data <= first_data;
        end
    end

    always_ff @(posedge next_clk) begin
        if (next_from_first) begin
            next_data <= first_data;
        end else begin
            next_data <= row_data[255:128];
        end
    end

endmodule
