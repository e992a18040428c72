// ============================================================================
// cfu_rd_port.sv : channel read port skid and beat request
// ============================================================================

module cfu_rd_port (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // channel read port
    input  logic              rd_valid,
    output logic              rd_ready,
    input  logic [127:0]      rd_data,
    input  logic [7:0]        rd_tag,

    // return crossbar
    input  logic              granted,
    output logic [3:0]        head_request,
    output logic              second_valid,
    output logic              read_index,
    output logic [1:0][135:0] entry_data
);

    logic       push;
    logic       ready_accept;
    logic       head_valid;
    logic       head_left;
    logic       second_left;
    logic       write_index;
    logic       head_beat_high;
    logic [1:0] head_beat;
    logic [1:0] head_beat_next;

    assign push       = rd_valid & ready_accept;
    assign head_valid = |head_request;

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------

    // The crossbar selects the head entry itself from the read index, so
    // the index drives no lane data here.
    logic [1:0] entry_load;
    logic [1:0] entry_clk;

    assign entry_load[0] = push & ~write_index;
    assign entry_load[1] = push & write_index;

    for (genvar k = 0; k < 2; k++) begin : g_entry
        cfu_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_load[k]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[k])
        );

        logic [135:0] entry_q;

        always_ff @(posedge entry_clk[k]) begin
            entry_q <= {rd_tag, rd_data};
        end

        assign entry_data[k] = entry_q;
    end

    // ------------------------------------------------------------------------
    // Occupancy and beat requests
    // ------------------------------------------------------------------------

    // A grant pops the head at the next edge, so the pop is the registered
    // grant. Beats leave in order, so the read index is the low bit of the
    // head beat. Every state bit takes the push in its last gate, because the
    // push comes late from the pins and the request flip-flops may be placed
    // out towards the crossbar.
    assign head_beat      = {head_beat_high, read_index};
    assign head_left      = second_valid | (head_valid & ~granted);
    assign second_left    = second_valid & ~granted;
    assign head_beat_next = head_beat + {1'b0, granted};

    // rd_ready has a twin, ready_accept, that gates the push. rd_ready then
    // drives only its pin, and the push and the entry gates are not placed
    // out by the pin with a round trip from the state flip-flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index    <= 1'b0;
            read_index     <= 1'b0;
            head_beat_high <= 1'b0;
            head_request   <= '0;
            second_valid   <= 1'b0;
            rd_ready       <= 1'b0;
            ready_accept   <= 1'b0;
        end else begin
            write_index    <= write_index ^ push;
            read_index     <= head_beat_next[0];
            head_beat_high <= head_beat_next[1];
            for (int k = 0; k < 4; k++) begin
                head_request[k] <= (head_beat_next == 2'(k)) & (push | head_left);
            end
            second_valid <= push ? head_left : second_left;
            rd_ready     <= push ? ~head_left : ~second_left;
            ready_accept <= push ? ~head_left : ~second_left;
        end
    end

endmodule
