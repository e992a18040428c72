// ============================================================================
// cfu_flit_decoder.sv : request checks, credits and data slot claims
// ============================================================================

module cfu_flit_decoder #(
    parameter int QUEUE_DEPTH = 6
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // received beat
    input  logic                beat_valid,
    input  logic [2:0]          beat_index,
    input  logic [255:0]        beat_data,

    // credit events from the channel tiles
    input  logic [11:0]         cmd_done,
    input  logic [11:0]         line_done,

    // decoded slot
    output logic [3:0]          req_accept,
    output logic [3:0][3:0]     req_channel,
    output logic [3:0][1:0]     req_rank,
    output logic                fill_valid,
    output logic [3:0]          fill_channel,
    output logic                fill_half,
    output logic [255:0]        slot_data,

    // drops and returns of dropped writes
    output logic [11:0][2:0]    short_return,
    output logic [2:0]          drop_format_count,
    output logic [2:0]          drop_credit_count,
    output logic [2:0]          drop_short_count,
    output logic                drop_orphan,
    output logic                flit_in
);

    localparam int CHANNELS   = 12;
    localparam int POSITIONS  = 4;
    localparam int DATA_SLOTS = 7;
    localparam int LINES      = 32;
    localparam int CMD_WIDTH  = $clog2(QUEUE_DEPTH + 1);
    localparam int LINE_WIDTH = $clog2(LINES + 1);

    // ------------------------------------------------------------------------
    // Slot kind
    // ------------------------------------------------------------------------
    logic [7:1] slot_map;
    logic [7:0] data_slot;
    logic [7:1] header_map;
    logic       header;
    logic       request_beat;
    logic       data_beat;

    assign header_map   = beat_data[198:192];
    assign data_slot    = {slot_map, 1'b0};
    assign header       = (beat_index == 3'd0);
    assign request_beat = beat_valid & !data_slot[beat_index];
    assign data_beat    = beat_valid & data_slot[beat_index];

    // ------------------------------------------------------------------------
    // Claim window
    // ------------------------------------------------------------------------
    // Data slots are numbered in flit order (list index). Every index below
    // next_claim is claimed or already passed, so a write takes the two
    // indices from next_claim on, and claimable counts those left.
    logic [2:0] next_claim;
    logic [2:0] claimable;
    logic [2:0] data_index;
    logic [2:0] header_total;
    logic [2:0] claim_base;
    logic [1:0] pairs_free;

    always_comb begin
        header_total = 3'd0;
        for (int s = 1; s <= DATA_SLOTS; s++) begin
            header_total = header_total + 3'(header_map[s]);
        end
    end

    assign claim_base = header ? 3'd0 : next_claim;
    assign pairs_free = header ? header_total[2:1] : claimable[2:1];

    // ------------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------------
    logic [POSITIONS-1:0][1:0]          opcode;
    logic [POSITIONS-1:0][3:0]          channel;
    logic [POSITIONS-1:0]               present;
    logic [POSITIONS-1:0]               format_bad;
    logic [POSITIONS-1:0]               well_formed;
    logic [POSITIONS-1:0]               write;
    logic [POSITIONS-1:0][CHANNELS-1:0] target;

    for (genvar i = 0; i < POSITIONS; i++) begin : g_position
        assign opcode[i]      = beat_data[48*i+46 +: 2];
        assign channel[i]     = beat_data[48*i+42 +: 4];
        assign present[i]     = request_beat & (opcode[i] != 2'd0);
        assign format_bad[i]  = present[i] & ((opcode[i] == 2'd3) | (channel[i] >= 4'd12));
        assign well_formed[i] = present[i] & !format_bad[i];
        assign write[i]       = (opcode[i] == 2'd2);

        for (genvar c = 0; c < CHANNELS; c++) begin : g_target
            assign target[i][c] = (channel[i] == 4'(c));
        end
    end

    // ------------------------------------------------------------------------
    // Credit counts
    // ------------------------------------------------------------------------
    // The credits taken by a slot are held in cmd_taken and line_taken for one
    // cycle and subtracted from the counts then, to keep the adders out of the
    // decode path. Free counts are the count less the credits still held.
    logic [CHANNELS-1:0][CMD_WIDTH-1:0]  cmd_count;
    logic [CHANNELS-1:0][2:0]            cmd_taken;
    logic [CHANNELS-1:0][CMD_WIDTH-1:0]  cmd_free;
    logic [CHANNELS-1:0][LINE_WIDTH-1:0] line_count;
    logic [CHANNELS-1:0][1:0]            line_taken;
    logic [CHANNELS-1:0][LINE_WIDTH-1:0] line_free;
    logic [POSITIONS-1:0][CHANNELS-1:0]  cmd_above;
    logic [POSITIONS-1:0][CHANNELS-1:0]  line_above;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_free
        assign cmd_free[c]  = cmd_count[c] - CMD_WIDTH'(cmd_taken[c]);
        assign line_free[c] = line_count[c] - LINE_WIDTH'(line_taken[c]);

        for (genvar k = 0; k < POSITIONS; k++) begin : g_above
            assign cmd_above[k][c]  = (cmd_free[c] > CMD_WIDTH'(k));
            assign line_above[k][c] = (line_free[c] > LINE_WIDTH'(k));
        end
    end

    // ------------------------------------------------------------------------
    // Checks in request order
    // ------------------------------------------------------------------------
    // rank counts earlier accepted requests of the slot for the same channel,
    // rank_writes the writes among them, write_number all accepted writes of
    // the slot. A short write takes no credit, so it counts in none of them.
    logic [POSITIONS-1:0]      accept;
    logic [POSITIONS-1:0]      credit_fail;
    logic [POSITIONS-1:0]      short_write;
    logic [POSITIONS-1:0]      cmd_ok;
    logic [POSITIONS-1:0]      line_ok;
    logic [POSITIONS-1:0]      no_pair;
    logic [POSITIONS-1:0][1:0] rank;
    logic [POSITIONS-1:0][1:0] rank_writes;
    logic [POSITIONS-1:0][1:0] write_number;

    always_comb begin
        accept       = '0;
        credit_fail  = '0;
        short_write  = '0;
        cmd_ok       = '0;
        line_ok      = '0;
        no_pair      = '0;
        rank         = '0;
        rank_writes  = '0;
        write_number = '0;

        for (int i = 0; i < POSITIONS; i++) begin
            for (int j = 0; j < i; j++) begin
                if (accept[j] && (channel[j] == channel[i])) begin
                    rank[i]        = rank[i] + 2'd1;
                    rank_writes[i] = rank_writes[i] + 2'(write[j]);
                end
                write_number[i] = write_number[i] + 2'({accept[j] & write[j]});
            end

            cmd_ok[i]      = |(target[i] & cmd_above[rank[i]]);
            line_ok[i]     = !write[i] || (|(target[i] & line_above[rank_writes[i]]));
            no_pair[i]     = write[i] && (write_number[i] >= pairs_free);
            credit_fail[i] = well_formed[i] && !(cmd_ok[i] && line_ok[i]);
            short_write[i] = well_formed[i] && cmd_ok[i] && line_ok[i] && no_pair[i];
            accept[i]      = well_formed[i] && cmd_ok[i] && line_ok[i] && !no_pair[i];
        end
    end

    // ------------------------------------------------------------------------
    // Totals per channel
    // ------------------------------------------------------------------------
    logic [CHANNELS-1:0][2:0] cmd_take;
    logic [CHANNELS-1:0][1:0] line_take;
    logic [CHANNELS-1:0][2:0] short_take;

    always_comb begin
        cmd_take   = '0;
        line_take  = '0;
        short_take = '0;
        for (int c = 0; c < CHANNELS; c++) begin
            for (int i = 0; i < POSITIONS; i++) begin
                cmd_take[c]   = cmd_take[c] + 3'({accept[i] & target[i][c]});
                line_take[c]  = line_take[c] + 2'({accept[i] & write[i] & target[i][c]});
                short_take[c] = short_take[c] + 3'({short_write[i] & target[i][c]});
            end
        end
    end

    // ------------------------------------------------------------------------
    // New claims
    // ------------------------------------------------------------------------
    // The q-th accepted write of the slot claims list indices claim_base + 2q
    // (first half) and claim_base + 2q + 1 (second half).
    logic [1:0]                 writes_accepted;
    logic [3:0]                 claim_span;
    logic [3:0][3:0]            pair_channel;
    logic [DATA_SLOTS-1:0]      new_claim;
    logic [DATA_SLOTS-1:0][3:0] new_claim_channel;
    logic [DATA_SLOTS-1:0]      new_claim_half;

    always_comb begin
        writes_accepted = 2'd0;
        pair_channel    = '0;
        for (int i = 0; i < POSITIONS; i++) begin
            writes_accepted = writes_accepted + 2'({accept[i] & write[i]});
            if (accept[i] && write[i]) begin
                pair_channel[write_number[i]] = channel[i];
            end
        end
    end

    assign claim_span = 4'(claim_base) + {1'b0, writes_accepted, 1'b0};

    for (genvar j = 0; j < DATA_SLOTS; j++) begin : g_new_claim
        logic [2:0] offset;

        assign offset               = 3'(j) - claim_base;
        assign new_claim[j]         = (3'(j) >= claim_base) & (4'(j) < claim_span);
        assign new_claim_half[j]    = offset[0];
        assign new_claim_channel[j] = pair_channel[offset[2:1]];
    end

    // ------------------------------------------------------------------------
    // Claim table
    // ------------------------------------------------------------------------
    logic [DATA_SLOTS-1:0]      claim_valid;
    logic [DATA_SLOTS-1:0][3:0] claim_channel;
    logic [DATA_SLOTS-1:0]      claim_half;
    logic                       claim_hit;

    assign claim_hit = claim_valid[data_index];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_map    <= '0;
            next_claim  <= 3'd0;
            claimable   <= 3'd0;
            data_index  <= 3'd0;
            claim_valid <= '0;
        end else begin
            if (beat_valid && header) begin
                slot_map   <= header_map;
                data_index <= 3'd0;
            end

            if (request_beat) begin
                next_claim <= claim_span[2:0];
                if (header) begin
                    claimable   <= header_total - {writes_accepted, 1'b0};
                    claim_valid <= new_claim;
                end else begin
                    claimable   <= claimable - {writes_accepted, 1'b0};
                    claim_valid <= claim_valid | new_claim;
                end
            end

            // A data slot at next_claim has no owner and can get none later.
            if (data_beat) begin
                data_index <= data_index + 3'd1;
                if (next_claim == data_index) begin
                    next_claim <= next_claim + 3'd1;
                    claimable  <= claimable - 3'd1;
                end
            end
        end
    end

    for (genvar j = 0; j < DATA_SLOTS; j++) begin : g_claim
        always_ff @(posedge clk) begin
            if (request_beat && new_claim[j]) begin
                claim_channel[j] <= new_claim_channel[j];
                claim_half[j]    <= new_claim_half[j];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                cmd_count[c]  <= CMD_WIDTH'(QUEUE_DEPTH);
                line_count[c] <= LINE_WIDTH'(LINES);
            end
            cmd_taken  <= '0;
            line_taken <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                cmd_count[c]  <= cmd_free[c] + CMD_WIDTH'(cmd_done[c]);
                line_count[c] <= line_free[c] + LINE_WIDTH'(line_done[c]);
            end
            cmd_taken  <= cmd_take;
            line_taken <= line_take;
        end
    end

    // ------------------------------------------------------------------------
    // Decoded slot and drop counts
    // ------------------------------------------------------------------------
    logic [2:0] format_total;
    logic [2:0] credit_total;
    logic [2:0] short_total;

    always_comb begin
        format_total = 3'd0;
        credit_total = 3'd0;
        short_total  = 3'd0;
        for (int i = 0; i < POSITIONS; i++) begin
            format_total = format_total + 3'(format_bad[i]);
            credit_total = credit_total + 3'(credit_fail[i]);
            short_total  = short_total + 3'(short_write[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_accept        <= '0;
            fill_valid        <= 1'b0;
            short_return      <= '0;
            drop_format_count <= 3'd0;
            drop_credit_count <= 3'd0;
            drop_short_count  <= 3'd0;
            drop_orphan       <= 1'b0;
            flit_in           <= 1'b0;
        end else begin
            req_accept        <= accept;
            fill_valid        <= data_beat & claim_hit;
            short_return      <= short_take;
            drop_format_count <= format_total;
            drop_credit_count <= credit_total;
            drop_short_count  <= short_total;
            drop_orphan       <= data_beat & !claim_hit;
            flit_in           <= beat_valid & header;
        end
    end

    // Fields below are read only with their valid bits.
    always_ff @(posedge clk) begin
        req_channel  <= channel;
        req_rank     <= rank;
        fill_channel <= claim_channel[data_index];
        fill_half    <= claim_half[data_index];
    end

    // slot register
    logic slot_clk;

    cfu_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        slot_data <= beat_data;
    end

endmodule
