// ============================================================================
// cfu_cmd_queue.sv : per-channel command queue with output buffer
// ============================================================================

module cfu_cmd_queue #(
    parameter int QUEUE_DEPTH = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // requests of one slot for this channel
    input  logic [3:0][3:0]  queue_place,
    input  logic [191:0]     queue_requests,

    // channel command port
    output logic             cmd_valid,
    input  logic             cmd_ready,
    output logic [47:0]      cmd_data,

    // transfer on the command port, for the credit return
    output logic             cmd_done
);

    // The two output entries are cmd_data and next_data, and the ring holds
    // the rest. cmd_ready only steers the output entries. The ring refills
    // them from registered occupancy, one request a cycle, whenever next_data
    // is free, and it has room for every request that credits allow.
    localparam int RING = QUEUE_DEPTH - 2;

    logic [RING-1:0]       write_slot;
    logic [RING-1:0]       read_slot;
    logic [RING-1:0]       entry_full;
    logic [RING-1:0][47:0] ring_data;
    logic [47:0]           ring_head;
    logic                  ring_remains;

    logic        next_valid;
    logic [47:0] next_data;

    // ------------------------------------------------------------------------
    // Requests of the slot
    // ------------------------------------------------------------------------
    // Ranks are dense, so rank_valid is a thermometer of the request count.
    logic [3:0]  rank_valid;
    logic [47:0] first_request;
    logic [47:0] second_request;

    always_comb begin
        rank_valid     = '0;
        first_request  = '0;
        second_request = '0;
        for (int i = 0; i < 4; i++) begin
            rank_valid     = rank_valid | queue_place[i];
            first_request  = first_request | ({48{queue_place[i][0]}} & queue_requests[48*i +: 48]);
            second_request = second_request | ({48{queue_place[i][1]}} & queue_requests[48*i +: 48]);
        end
    end

    // ------------------------------------------------------------------------
    // Output entry control
    // ------------------------------------------------------------------------
    // While the ring is empty, the first requests of a slot go straight to
    // the output entries that registered occupancy shows free (skip of them),
    // which keeps the latency of an empty queue. Otherwise the ring head
    // moves up. Either lands in cmd_data or next_data by cmd_ready.
    //
    // skip, refill (a ring that is not empty while next_data is free),
    // head_select (next_valid) and next_select (cmd_valid) are registers of
    // their own. The first keeps the ring writes short, and the others each
    // select the data of a whole entry.
    logic       refill;
    logic       head_select;
    logic       next_select;
    logic [1:0] skip;
    logic [1:0] skip_next;
    logic       feed_valid;
    logic       second_valid;
    logic       head_held;
    logic       head_waits;
    logic       next_fills;
    logic       head_load;
    logic       next_load;
    logic       cmd_valid_next;
    logic       next_valid_next;
    logic       ring_empty_next;
    logic [3:0] ring_ranks;

    assign feed_valid   = refill | ((skip != 2'd0) & rank_valid[0]);
    assign second_valid = (skip == 2'd2) & rank_valid[1];

    // cmd_ready enters last, through one gate to each of these.
    assign head_held       = cmd_valid & (next_valid | feed_valid);
    assign head_waits      = next_valid | feed_valid;
    assign next_fills      = !cmd_valid & second_valid;
    assign cmd_valid_next  = (cmd_valid & !cmd_ready) | head_waits;
    assign next_valid_next = (head_held & !cmd_ready) | next_fills;
    assign head_load       = (!cmd_valid | cmd_ready) & head_waits;

    // A free next_data may load whatever is offered, since next_valid decides.
    assign next_load = !next_valid & (feed_valid | second_valid);

    // ranks that enter the ring, as a thermometer
    assign ring_ranks      = rank_valid >> skip;
    assign ring_remains    = |(entry_full & ~({RING{refill}} & read_slot));
    assign ring_empty_next = !(ring_ranks[0] | ring_remains);
    assign skip_next       = !ring_empty_next ? 2'd0 : !cmd_valid_next ? 2'd2 : !next_valid_next ? 2'd1 : 2'd0;

    // ------------------------------------------------------------------------
    // Ring entries
    // ------------------------------------------------------------------------
    // Rank j goes to ring slot write_slot + j - skip, when j is not below skip.
    logic [RING-1:0][3:0] rank_slot;
    logic [RING-1:0]      entry_full_next;

    always_comb begin
        rank_slot = '0;
        for (int e = 0; e < RING; e++) begin
            for (int j = 0; j < 4; j++) begin
                for (int s = 0; s <= 2; s++) begin
                    if ((skip == 2'(s)) && (j >= s)) begin
                        rank_slot[e][j] = write_slot[(e - j + s + 2 * RING) % RING];
                    end
                end
            end
        end
    end

    for (genvar e = 0; e < RING; e++) begin : g_entry
        logic [3:0]  pick;
        logic        entry_written;
        logic [47:0] entry_value;
        logic [47:0] entry_data;
        logic        entry_clk;

        for (genvar i = 0; i < 4; i++) begin : g_pick
            assign pick[i] = |(queue_place[i] & rank_slot[e]);
        end

        always_comb begin
            entry_value = '0;
            for (int i = 0; i < 4; i++) begin
                entry_value = entry_value | ({48{pick[i]}} & queue_requests[48*i +: 48]);
            end
        end

        // written as the d-th ring slot of this slot's requests
        always_comb begin
            entry_written = 1'b0;
            for (int d = 0; d < 4; d++) begin
                entry_written = entry_written | (write_slot[(e - d + RING) % RING] & ring_ranks[d]);
            end
        end

        assign entry_full_next[e] = (entry_full[e] & !(refill & read_slot[e])) | entry_written;

        // A free entry may load whatever the tap holds, since it is written
        // again before it is read, so the gate does not wait for pick.
        cfu_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (!entry_full[e] & rank_valid[0]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= entry_value;
        end

        assign ring_data[e] = entry_data;
    end

    always_comb begin
        ring_head = '0;
        for (int e = 0; e < RING; e++) begin
            ring_head = ring_head | ({48{read_slot[e]}} & ring_data[e]);
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and valid bits
    // ------------------------------------------------------------------------
    logic [4:0]      ring_in;
    logic [RING-1:0] write_slot_next;

    // requests that enter the ring, one-hot
    assign ring_in = {ring_ranks, 1'b1} & ~{1'b0, ring_ranks};

    always_comb begin
        write_slot_next = '0;
        for (int n = 0; n <= 4; n++) begin
            if (ring_in[n]) begin
                write_slot_next = write_slot_next | (write_slot << n) | (write_slot >> (RING - n));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot  <= RING'(1);
            read_slot   <= RING'(1);
            entry_full  <= '0;
            skip        <= 2'd2;
            refill      <= 1'b0;
            head_select <= 1'b0;
            next_select <= 1'b0;
            cmd_valid   <= 1'b0;
            next_valid  <= 1'b0;
            cmd_done    <= 1'b0;
        end else begin
            write_slot <= write_slot_next;
            if (refill) begin
                read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
            end
            entry_full  <= entry_full_next;
            skip        <= skip_next;
            refill      <= !ring_empty_next & !next_fills & (cmd_ready | !head_held);
            head_select <= next_valid_next;
            next_select <= cmd_valid_next;
            cmd_valid   <= cmd_valid_next;
            next_valid  <= next_valid_next;
            cmd_done    <= cmd_valid & cmd_ready;
        end
    end

    // ------------------------------------------------------------------------
    // Output entries
    // ------------------------------------------------------------------------
    logic [47:0] feed_data;
    logic        head_clk;
    logic        next_clk;

    assign feed_data = refill ? ring_head : first_request;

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
        if (head_select) begin
            cmd_data <= next_data;
        end else begin
            cmd_data <= feed_data;
        end
    end

    always_ff @(posedge next_clk) begin
        if (next_select) begin
            next_data <= feed_data;
        end else begin
            next_data <= second_request;
        end
    end

endmodule
