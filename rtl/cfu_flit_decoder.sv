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
    // The return events are registered on arrival, so that the counters stay
    // next to the checks rather than being drawn toward the tiles.
    //
    // cmd_free keeps each channel's free command credits as a thermometer
    // (bit k is set while more than k are free), so that a check reads one
    // bit and a taken credit is a shift. The line credits taken by a slot are
    // held in line_taken, also a thermometer, for one cycle and subtracted
    // from line_count then. line_flags keeps the checks off that adder: bit k
    // is set while more than k line credits are free, with the last slot's
    // takes counted.
    logic [CHANNELS-1:0]                  cmd_returned;
    logic [CHANNELS-1:0]                  line_returned;
    logic [CHANNELS-1:0][QUEUE_DEPTH-1:0] cmd_free;
    logic [CHANNELS-1:0][LINE_WIDTH-1:0]  line_count;
    logic [CHANNELS-1:0][2:0]             line_taken;
    logic [CHANNELS-1:0][3:0]             line_flags;
    logic [CHANNELS-1:0][LINE_WIDTH-1:0]  line_base;
    logic [CHANNELS-1:0][6:0]             line_base_above;
    logic [3:0][CHANNELS-1:0]             cmd_above;
    logic [3:0][CHANNELS-1:0]             line_above;
    logic [POSITIONS-1:0][3:0]            cmd_room;
    logic [POSITIONS-1:0][3:0]            line_room;

    // line_base_above[j] is line_base > j, taken from the comparisons of
    // line_count with constants rather than from the adder.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_free
        logic [10:0] count_above;
        logic [3:0]  taken_is;
        logic [1:0]  taken_count;

        assign taken_is       = {line_taken[c], 1'b1} & ~{1'b0, line_taken[c]};
        assign taken_count    = {line_taken[c][1], line_taken[c][0] ^ line_taken[c][1] ^ line_taken[c][2]};
        assign line_base[c]   = line_count[c] - LINE_WIDTH'(taken_count) + LINE_WIDTH'(line_returned[c]);
        assign count_above[0] = 1'b1;

        for (genvar m = 0; m < 10; m++) begin : g_count
            assign count_above[m+1] = (line_count[c] > LINE_WIDTH'(m));
        end

        always_comb begin
            line_base_above[c] = '0;
            for (int j = 0; j < 7; j++) begin
                for (int t = 0; t < 4; t++) begin
                    if (taken_is[t]) begin
                        line_base_above[c][j] = line_returned[c] ? count_above[j + t] : count_above[j + t + 1];
                    end
                end
            end
        end

        for (genvar k = 0; k < 4; k++) begin : g_above
            assign cmd_above[k][c]  = cmd_free[c][k];
            assign line_above[k][c] = line_flags[c][k];
        end
    end

    // credits of each position's own channel
    for (genvar i = 0; i < POSITIONS; i++) begin : g_room
        for (genvar k = 0; k < 4; k++) begin : g_level
            assign cmd_room[i][k]  = |(target[i] & cmd_above[k]);
            assign line_room[i][k] = |(target[i] & line_above[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Claim window
    // ------------------------------------------------------------------------
    // Data slots are numbered in flit order (list index). Every index below
    // claim_next is claimed or already passed, and claim_left counts the
    // indices from claim_next to the end of the flit. The writes accepted in
    // the previous slot (claim_pending) own the next 2 x claim_pending indices.
    // They are added one cycle late, so that the count of accepted writes
    // stays out of the next slot's checks.
    logic [2:0] claim_next;
    logic [2:0] claim_left;
    logic [1:0] claim_pending;
    logic [2:0] window_start;
    logic [2:0] window_left;
    logic [2:0] data_index;
    logic [2:0] header_total;
    logic [1:0] pairs_free;

    always_comb begin
        header_total = 3'd0;
        for (int s = 1; s <= DATA_SLOTS; s++) begin
            header_total = header_total + 3'(header_map[s]);
        end
    end

    assign window_start = claim_next + {claim_pending, 1'b0};
    assign window_left  = claim_left - {claim_pending, 1'b0};
    assign pairs_free   = header ? header_total[2:1] : window_left[2:1];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Each request is checked once for every set of earlier accepted requests
    // of the slot, and the acceptances of the earlier positions then pick one
    // result. The four checks so run side by side, and the chain between them
    // is one multiplexer per position.
    //   rank         earlier accepted requests for the same channel
    //   rank_writes  the writes among them
    //   writes       earlier accepted writes of the slot, for the data slots
    // A short write takes no credit, so it counts in none of them.
    logic [POSITIONS-1:0][7:0] credit_pass;
    logic [POSITIONS-1:0][7:0] pair_pass;
    logic [POSITIONS-1:0][7:0] admit;

    always_comb begin
        logic [1:0] rank;
        logic [1:0] rank_writes;
        logic [1:0] writes;

        credit_pass = '0;
        pair_pass   = '0;
        admit       = '0;

        for (int i = 0; i < POSITIONS; i++) begin
            for (int m = 0; m < (1 << i); m++) begin
                rank        = 2'd0;
                rank_writes = 2'd0;
                writes      = 2'd0;
                for (int j = 0; j < i; j++) begin
                    if (m[j]) begin
                        if (channel[j] == channel[i]) begin
                            rank        = rank + 2'd1;
                            rank_writes = rank_writes + 2'(write[j]);
                        end
                        writes = writes + 2'(write[j]);
                    end
                end

                credit_pass[i][m] = cmd_room[i][rank] && (!write[i] || line_room[i][rank_writes]);
                pair_pass[i][m]   = !write[i] || (writes < pairs_free);
                admit[i][m]       = well_formed[i] && credit_pass[i][m] && pair_pass[i][m];
            end
        end
    end

    // results in request order
    logic [POSITIONS-1:0] accept;
    logic [POSITIONS-1:0] credit_fail;
    logic [POSITIONS-1:0] short_write;

    always_comb begin
        logic [2:0] earlier;

        accept      = '0;
        credit_fail = '0;
        short_write = '0;

        for (int i = 0; i < POSITIONS; i++) begin
            earlier        = accept[2:0] & 3'((1 << i) - 1);
            accept[i]      = admit[i][earlier];
            credit_fail[i] = well_formed[i] && !credit_pass[i][earlier];
            short_write[i] = well_formed[i] && credit_pass[i][earlier] && !pair_pass[i][earlier];
        end
    end

    // ------------------------------------------------------------------------
    // Credits taken
    // ------------------------------------------------------------------------
    // A slot takes at most three line credits of a channel, since a write
    // needs two of the seven data slots. Both credit counts are thermometers
    // here, so a shift by one is one gate a bit, x[k+1] | (x[k] & !take), and
    // the takes of the four positions follow each other in request order.
    logic [CHANNELS-1:0][QUEUE_DEPTH-1:0] cmd_free_next;
    logic [CHANNELS-1:0][6:0]             line_flags_next;
    logic [CHANNELS-1:0][2:0]             line_take;
    logic [1:0]                           writes_accepted;

    always_comb begin
        logic cmd_taken;
        logic line_used;

        for (int c = 0; c < CHANNELS; c++) begin
            cmd_free_next[c]   = cmd_free[c] | ({QUEUE_DEPTH{cmd_returned[c]}} & {cmd_free[c][QUEUE_DEPTH-2:0], 1'b1});
            line_flags_next[c] = line_base_above[c];
            line_take[c]       = '0;

            for (int i = 0; i < POSITIONS; i++) begin
                cmd_taken          = accept[i] & target[i][c];
                line_used          = cmd_taken & write[i];
                cmd_free_next[c]   = {1'b0, cmd_free_next[c][QUEUE_DEPTH-1:1]} | (cmd_free_next[c] & ~{QUEUE_DEPTH{cmd_taken}});
                line_flags_next[c] = {1'b0, line_flags_next[c][6:1]} | (line_flags_next[c] & ~{7{line_used}});
                line_take[c]       = line_take[c] | ({3{line_used}} & {line_take[c][1:0], 1'b1});
            end
        end

        writes_accepted = 2'd0;
        for (int i = 0; i < POSITIONS; i++) begin
            writes_accepted = writes_accepted + 2'({accept[i] & write[i]});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                cmd_free[c]   <= '1;
                line_count[c] <= LINE_WIDTH'(LINES);
                line_flags[c] <= '1;
            end
            cmd_returned  <= '0;
            line_returned <= '0;
            line_taken    <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                line_flags[c] <= line_flags_next[c][3:0];
            end
            cmd_returned  <= cmd_done;
            line_returned <= line_done;
            cmd_free      <= cmd_free_next;
            line_count    <= line_base;
            line_taken    <= line_take;
        end
    end

    // ------------------------------------------------------------------------
    // Pending claims
    // ------------------------------------------------------------------------
    // The q-th accepted write of the previous slot owns indices
    // claim_next + 2q (first half) and claim_next + 2q + 1 (second half).
    logic [POSITIONS-1:0] pending_write;
    logic [2:0][3:0]      pair_channel;

    for (genvar i = 0; i < POSITIONS; i++) begin : g_pending
        assign pending_write[i] = req_accept[i] & (slot_data[48*i+46 +: 2] == 2'd2);
    end

    always_comb begin
        logic [1:0] earlier_writes;

        pair_channel   = '0;
        earlier_writes = 2'd0;
        for (int i = 0; i < POSITIONS; i++) begin
            if (pending_write[i]) begin
                for (int q = 0; q < 3; q++) begin
                    if (earlier_writes == 2'(q)) begin
                        pair_channel[q] = req_channel[i];
                    end
                end
                earlier_writes = earlier_writes + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Claim table
    // ------------------------------------------------------------------------
    logic [DATA_SLOTS-1:0][3:0] claim_channel;
    logic [DATA_SLOTS-1:0]      claim_half;

    for (genvar j = 0; j < DATA_SLOTS; j++) begin : g_claim
        logic [2:0] offset;
        logic       claim_write;
        logic [3:0] claim_value;

        assign offset      = 3'(j) - claim_next;
        assign claim_write = (3'(j) >= claim_next) & (3'(j) < window_start);

        always_comb begin
            case (offset[2:1])
                2'd0:    claim_value = pair_channel[0];
                2'd1:    claim_value = pair_channel[1];
                default: claim_value = pair_channel[2];
            endcase
        end

        always_ff @(posedge clk) begin
            if (claim_write) begin
                claim_channel[j] <= claim_value;
                claim_half[j]    <= offset[0];
            end
        end
    end

    // Indices below data_index are passed, so a data slot is claimed exactly
    // when its index lies below window_start. The first slot after a request
    // slot may find its claim still pending, and takes it from pair_channel.
    logic       claim_hit;
    logic       claim_forward;
    logic [3:0] stored_channel;
    logic       stored_half;

    assign claim_hit     = (data_index < window_start);
    assign claim_forward = (data_index == claim_next) & (claim_pending != 2'd0);

    always_comb begin
        stored_channel = '0;
        stored_half    = 1'b0;
        for (int j = 0; j < DATA_SLOTS; j++) begin
            if (data_index == 3'(j)) begin
                stored_channel = claim_channel[j];
                stored_half    = claim_half[j];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window update
    // ------------------------------------------------------------------------
    // A data slot at window_start has no owner and can get none later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_map      <= '0;
            claim_next    <= 3'd0;
            claim_left    <= 3'd0;
            claim_pending <= 2'd0;
            data_index    <= 3'd0;
        end else begin
            if (beat_valid && header) begin
                slot_map   <= header_map;
                data_index <= 3'd0;
            end else if (data_beat) begin
                data_index <= data_index + 3'd1;
            end

            claim_pending <= writes_accepted;

            if (beat_valid && header) begin
                claim_next <= 3'd0;
                claim_left <= header_total;
            end else if (data_beat && !claim_hit) begin
                claim_next <= window_start + 3'd1;
                claim_left <= window_left - 3'd1;
            end else begin
                claim_next <= window_start;
                claim_left <= window_left;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decoded slot and drops
    // ------------------------------------------------------------------------
    // The drops are registered per position and counted after the register,
    // so that the counts may travel to the status counters on a plain wire.
    logic [POSITIONS-1:0] req_format_bad;
    logic [POSITIONS-1:0] req_credit_fail;
    logic [POSITIONS-1:0] req_short;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_accept      <= '0;
            req_format_bad  <= '0;
            req_credit_fail <= '0;
            req_short       <= '0;
            fill_valid      <= 1'b0;
            drop_orphan     <= 1'b0;
            flit_in         <= 1'b0;
        end else begin
            req_accept      <= accept;
            req_format_bad  <= format_bad;
            req_credit_fail <= credit_fail;
            req_short       <= short_write;
            fill_valid      <= data_beat & claim_hit;
            drop_orphan     <= data_beat & !claim_hit;
            flit_in         <= beat_valid & header;
        end
    end

    // Fields below are read only with their valid bits.
    always_ff @(posedge clk) begin
        req_channel  <= channel;
        fill_channel <= claim_forward ? pair_channel[0] : stored_channel;
        fill_half    <= !claim_forward & stored_half;
    end

    // counts of the registered drops
    always_comb begin
        drop_format_count = 3'd0;
        drop_credit_count = 3'd0;
        drop_short_count  = 3'd0;
        short_return      = '0;
        for (int i = 0; i < POSITIONS; i++) begin
            drop_format_count = drop_format_count + 3'(req_format_bad[i]);
            drop_credit_count = drop_credit_count + 3'(req_credit_fail[i]);
            drop_short_count  = drop_short_count + 3'(req_short[i]);
            for (int c = 0; c < CHANNELS; c++) begin
                short_return[c] = short_return[c] + 3'({req_short[i] & (req_channel[i] == 4'(c))});
            end
        end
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
