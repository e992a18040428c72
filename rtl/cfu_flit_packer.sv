// ============================================================================
// cfu_flit_packer.sv : outbound flit builder and output buffer
// ============================================================================

module cfu_flit_packer #(
    parameter int CHANNELS = 12
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // configuration and credit returns
    input  logic [7:0]                 credit_wait,
    input  logic [CHANNELS-1:0][2:0]   line_credit_return,
    input  logic [CHANNELS-1:0][2:0]   cmd_credit_return,

    // complete lines
    input  logic                       complete_valid,
    input  logic [5:0]                 complete_slot,
    output logic                       complete_take,

    // tag lookup
    output logic [5:0]                 tag_slot,
    input  logic [7:0]                 tag,

    // slot reads
    output logic                       read_enable,
    output logic [6:0]                 read_row,
    input  logic [255:0]               read_data,

    // D2D outbound
    output logic                       d2d_tx_valid,
    input  logic                       d2d_tx_ready,
    output logic [255:0]               d2d_tx_data,
    output logic                       flit_out
);

    // Four entries are needed for one beat a cycle. A beat issued at edge E
    // lands at E+2 and leaves at E+3 at the earliest, and the issue decision
    // does not see d2d_tx_ready, so four beats can be owed space at once.
    localparam int BUFFER_DEPTH = 4;

    localparam logic [1:0] KIND_ZERO    = 2'd0;
    localparam logic [1:0] KIND_DATA    = 2'd1;
    localparam logic [1:0] KIND_TRAILER = 2'd2;

    // ------------------------------------------------------------------------
    // Beat decision
    // ------------------------------------------------------------------------

    logic [2:0]               position;
    logic [2:0]               reserved_late;
    logic                     transfer_late;
    logic [2:0]               pair_valid;
    logic [2:0][7:0]          pair_tag;
    logic [CHANNELS-1:0][5:0] pending_line;
    logic [CHANNELS-1:0][3:0] pending_cmd;
    logic [7:0]               wait_count;
    logic                     wait_done;
    logic                     credits_pending;

    logic                     credits_due;
    logic                     pair_start;
    logic                     pair_second;
    logic                     trailer_beat;
    logic                     room;
    logic                     issue;
    logic                     trailer_issue;
    logic [1:0]               issue_kind;
    logic [1:0]               pair_index;

    assign credits_due = credits_pending & wait_done;

    assign pair_index   = position[2:1];
    assign pair_start   = ~position[0] & (position != 3'd6);
    assign pair_second  = position[0] & (position != 3'd7);
    assign trailer_beat = (position == 3'd7);

    // The reservation count takes each transfer one cycle late, so that
    // d2d_tx_ready reaches no flip-flop away from the port. The room check
    // takes that transfer back off.
    assign room = (reserved_late < 3'(BUFFER_DEPTH)) | ((reserved_late == 3'(BUFFER_DEPTH)) & transfer_late);

    // Positions 1 to 7 follow without a condition once a flit has started.
    assign issue         = room & ((position != 3'd0) | complete_valid | credits_due);
    assign trailer_issue = room & trailer_beat;
    assign complete_take = issue & pair_start & complete_valid;

    always_comb begin
        if (trailer_beat) begin
            issue_kind = KIND_TRAILER;
        end else if (pair_start) begin
            issue_kind = complete_valid ? KIND_DATA : KIND_ZERO;
        end else if (pair_second) begin
            issue_kind = pair_valid[pair_index] ? KIND_DATA : KIND_ZERO;
        end else begin
            issue_kind = KIND_ZERO;
        end
    end

    // ------------------------------------------------------------------------
    // Slot read and beat pipeline
    // ------------------------------------------------------------------------

    logic       issue_valid;
    logic [1:0] issue_kind_q;
    logic       land_valid;
    logic [1:0] land_read;
    logic [1:0] land_trailer;
    logic       transfer;

    assign transfer = d2d_tx_valid & d2d_tx_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position      <= 3'd0;
            issue_valid   <= 1'b0;
            read_enable   <= 1'b0;
            land_valid    <= 1'b0;
            reserved_late <= 3'd0;
            transfer_late <= 1'b0;
            pair_valid    <= '0;
        end else begin
            if (issue) begin
                position <= position + 3'd1;
            end
            if (issue & pair_start) begin
                pair_valid[pair_index] <= complete_valid;
            end
            issue_valid <= issue;
            read_enable <= issue & (issue_kind == KIND_DATA);
            land_valid  <= issue_valid;
            transfer_late <= transfer;
            case ({issue, transfer_late})
                2'b10:   reserved_late <= reserved_late + 3'd1;
                2'b01:   reserved_late <= reserved_late - 3'd1;
                default: reserved_late <= reserved_late;
            endcase
        end
    end

    // The second row of a pair is read right after the first, so the row
    // register itself holds the slot.
    always_ff @(posedge clk) begin
        if (issue) begin
            read_row     <= pair_start ? {complete_slot, 1'b0} : {read_row[6:1], 1'b1};
            issue_kind_q <= issue_kind;
        end
        land_read    <= {2{issue_kind_q == KIND_DATA}};
        land_trailer <= {2{issue_kind_q == KIND_TRAILER}};
    end

    // Tags are copied from the table in the cycle after the pair's first read
    // is issued, long before the slot can be freed and reused.
    assign tag_slot = read_row[6:1];

    always_ff @(posedge clk) begin
        if (read_enable & ~read_row[0]) begin
            pair_tag[pair_index] <= tag;
        end
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // The pending and wait flags have flip-flops of their own, to keep the
    // wide compares off the issue. The counters never wrap, so the pending
    // flag needs only the returns and the trailer. The wait setting is
    // copied in first, because the held configuration sits with the register
    // block at the far end of the strip.
    logic       wait_reload;
    logic       credit_returned;
    logic [7:0] wait_setting;

    always_ff @(posedge clk) begin
        wait_setting <= credit_wait;
    end

    assign wait_reload     = trailer_issue | ~credits_pending;
    assign credit_returned = (line_credit_return != '0) | (cmd_credit_return != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_line    <= '0;
            pending_cmd     <= '0;
            credits_pending <= 1'b0;
            wait_count      <= 8'd0;
            wait_done       <= 1'b1;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                pending_line[c] <= (trailer_issue ? 6'd0 : pending_line[c]) + {3'd0, line_credit_return[c]};
                pending_cmd[c]  <= (trailer_issue ? 4'd0 : pending_cmd[c]) + {1'b0, cmd_credit_return[c]};
            end
            credits_pending <= credit_returned | (credits_pending & ~trailer_issue);

            // The wait is loaded while nothing is pending, so credits keep the
            // setting that was in force when they began to wait.
            if (wait_reload) begin
                wait_count <= wait_setting;
                wait_done  <= (wait_setting == 8'd0);
            end else if (wait_count != 8'd0) begin
                wait_count <= wait_count - 8'd1;
                wait_done  <= (wait_count == 8'd1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Trailer
    // ------------------------------------------------------------------------

    logic         trailer_clk;
    logic [26:0]  trailer_pairs;
    logic [26:0]  trailer_pairs_q;
    logic [71:0]  trailer_line_q;
    logic [47:0]  trailer_cmd_q;
    logic [255:0] trailer_data;

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            trailer_pairs[9 * p +: 9] = {pair_valid[p], pair_tag[p] & {8{pair_valid[p]}}};
        end
    end

    cfu_clock_gate u_trailer_gate (
        .clk       (clk),
        .enable    (trailer_issue),
        .scan_en   (scan_en),
        .gated_clk (trailer_clk)
    );

    always_ff @(posedge trailer_clk) begin
        trailer_pairs_q <= trailer_pairs;
        trailer_line_q  <= pending_line;
        trailer_cmd_q   <= pending_cmd;
    end

    assign trailer_data = {80'd0, trailer_cmd_q, 24'd0, trailer_line_q, 5'd0, trailer_pairs_q};

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // Entry 0 drives d2d_tx. Entries shift down on a transfer, and a landing
    // beat goes to the lowest free entry. An entry's data comes from the one
    // above while that is valid, or else from the landing beat, so only the
    // clock enables see d2d_tx_ready. A free entry may load a beat that lands
    // elsewhere, which its valid bit ignores.
    logic [255:0]                    land_data;
    logic [BUFFER_DEPTH-1:0]         buffer_valid;
    logic [BUFFER_DEPTH-1:0]         remain_valid;
    logic [BUFFER_DEPTH-1:0]         land_here;
    logic [BUFFER_DEPTH-1:0]         buffer_load;
    logic [BUFFER_DEPTH-1:0]         buffer_clk;
    logic [BUFFER_DEPTH-1:0][256:0]  buffer_entry;

    // The landing beat's kind is kept one-hot and once for each half of the
    // beat, since it selects all 256 bits at the repack buffer's outputs.
    for (genvar h = 0; h < 2; h++) begin : g_land
        assign land_data[128 * h +: 128] = ({128{land_read[h]}} & read_data[128 * h +: 128])
                                         | ({128{land_trailer[h]}} & trailer_data[128 * h +: 128]);
    end

    always_comb begin
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
            if (i == BUFFER_DEPTH - 1) begin
                remain_valid[i] = buffer_valid[i] & ~transfer;
            end else begin
                remain_valid[i] = transfer ? buffer_valid[i + 1] : buffer_valid[i];
            end
        end
        for (int i = 0; i < BUFFER_DEPTH; i++) begin
            if (i == 0) begin
                land_here[i] = land_valid & ~remain_valid[i];
            end else begin
                land_here[i] = land_valid & ~remain_valid[i] & remain_valid[i - 1];
            end
            buffer_load[i] = (d2d_tx_ready & buffer_valid[i]) | (land_valid & ~buffer_valid[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= '0;
            flit_out     <= 1'b0;
        end else begin
            buffer_valid <= remain_valid | land_here;
            flit_out     <= transfer & buffer_entry[0][256];
        end
    end

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
        cfu_clock_gate u_gate (
            .clk       (clk),
            .enable    (buffer_load[i]),
            .scan_en   (scan_en),
            .gated_clk (buffer_clk[i])
        );

        logic [256:0] entry_q;

        if (i == BUFFER_DEPTH - 1) begin : g_last
            always_ff @(posedge buffer_clk[i]) begin
                entry_q <= {land_trailer[1], land_data};
            end
        end else begin : g_inner
            always_ff @(posedge buffer_clk[i]) begin
                if (buffer_valid[i + 1]) begin
                    entry_q <= buffer_entry[i + 1];
                end else begin
                    entry_q <= {land_trailer[1], land_data};
                end
            end
        end

        assign buffer_entry[i] = entry_q;
    end

    assign d2d_tx_valid = buffer_valid[0];
    assign d2d_tx_data  = buffer_entry[0][255:0];

endmodule
