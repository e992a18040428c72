// ============================================================================
// cfu_cmd_queue.sv : per-channel command queue with output register
// ============================================================================

module cfu_cmd_queue #(
    parameter int QUEUE_DEPTH = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // requests of one slot, in order
    input  logic [3:0]       queue_valid,
    input  logic [3:0][47:0] queue_data,

    // channel command port
    output logic             cmd_valid,
    input  logic             cmd_ready,
    output logic [47:0]      cmd_data,

    // transfer on the command port, for the credit return
    output logic             cmd_done
);

    // The output register is the head entry, and the ring holds the rest.
    localparam int RING        = QUEUE_DEPTH - 1;
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH);

    logic [RING-1:0]        write_slot;
    logic [RING-1:0]        read_slot;
    logic [COUNT_WIDTH-1:0] ring_count;
    logic [RING-1:0][47:0]  ring_data;
    logic [47:0]            ring_head;
    logic [2:0]             in_count;

    logic pop;
    logic head_free;
    logic from_ring;
    logic bypass;
    logic head_load;

    // ------------------------------------------------------------------------
    // Head control
    // ------------------------------------------------------------------------
    assign pop       = cmd_valid & cmd_ready;
    assign head_free = !cmd_valid | pop;
    assign from_ring = head_free & (ring_count != '0);
    assign bypass    = head_free & (ring_count == '0) & queue_valid[0];
    assign head_load = from_ring | bypass;
    assign in_count  = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(queue_valid[2]) + 3'(queue_valid[3]);

    // ------------------------------------------------------------------------
    // Ring entries
    // ------------------------------------------------------------------------
    // Every incoming request is written from write_slot on, including one that
    // goes straight to the head. read_slot then steps over that copy, which
    // keeps cmd_ready out of the ring's data path.
    for (genvar e = 0; e < RING; e++) begin : g_entry
        logic [3:0]  pick;
        logic [47:0] entry_value;
        logic [47:0] entry_data;
        logic        entry_clk;

        for (genvar j = 0; j < 4; j++) begin : g_pick
            assign pick[j] = queue_valid[j] & write_slot[(e - j + RING) % RING];
        end

        always_comb begin
            entry_value = '0;
            for (int j = 0; j < 4; j++) begin
                entry_value = entry_value | ({48{pick[j]}} & queue_data[j]);
            end
        end

        cfu_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (|pick),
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
    // Pointers and count
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= RING'(1);
            read_slot  <= RING'(1);
            ring_count <= '0;
            cmd_valid  <= 1'b0;
            cmd_done   <= 1'b0;
        end else begin
            write_slot <= (write_slot << in_count) | (write_slot >> (RING - int'(in_count)));
            if (head_load) begin
                read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
            end
            ring_count <= ring_count + COUNT_WIDTH'(in_count) - COUNT_WIDTH'(head_load);
            cmd_valid  <= head_load | (cmd_valid & !cmd_ready);
            cmd_done   <= pop;
        end
    end

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------
    logic head_clk;

    cfu_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_load),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (from_ring) begin
            cmd_data <= ring_head;
        end else begin
            cmd_data <= queue_data[0];
        end
    end

endmodule
