// ============================================================================
// cfu_wbuf_arbiter.sv : write buffer fill and drain arbiter
// ============================================================================

module cfu_wbuf_arbiter (
    input  logic       clk,
    input  logic       rst_n,

    // fill announced by the spine stage ahead of the tap
    input  logic       announce_fill,
    input  logic       announce_half,

    // room in the write port
    input  logic       drain_room,

    // macro control
    output logic       ram_ce,
    output logic       ram_we,
    output logic [5:0] ram_addr,

    // row read issued to the macro this cycle
    output logic       row_read
);

    logic       fill;
    logic       drain_ready;
    logic       drain;
    logic [4:0] fill_line;
    logic [5:0] drain_row;
    logic [5:0] complete_lines;
    logic [5:0] complete_fill;
    logic [5:0] complete_drain;

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------
    // A fill always wins, because its data is on the tap for one cycle only.
    // A line counts as complete from the grant of its second row, so its first
    // read is granted one cycle later and reaches the macro after the write.
    assign fill        = announce_fill;
    assign drain_ready = (complete_lines != 6'd0) & drain_room;
    assign drain       = !fill & drain_ready;

    // Both outcomes of the line count are formed ahead of the late fill.
    assign complete_fill  = announce_half ? complete_lines + 6'd1 : complete_lines;
    assign complete_drain = (drain_ready & drain_row[0]) ? complete_lines - 6'd1 : complete_lines;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_ce         <= 1'b0;
            ram_we         <= 1'b0;
            row_read       <= 1'b0;
            fill_line      <= 5'd0;
            drain_row      <= 6'd0;
            complete_lines <= 6'd0;
        end else begin
            ram_ce         <= fill | drain;
            ram_we         <= fill;
            row_read       <= drain;
            complete_lines <= fill ? complete_fill : complete_drain;
            if (fill && announce_half) begin
                fill_line <= fill_line + 5'd1;
            end
            if (drain) begin
                drain_row <= drain_row + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row address
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (fill) begin
            ram_addr <= {fill_line, announce_half};
        end else begin
            ram_addr <= drain_row;
        end
    end

endmodule
