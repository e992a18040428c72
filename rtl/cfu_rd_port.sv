// ============================================================================
// cfu_rd_port.sv : channel read port skid and beat request
// ============================================================================

module cfu_rd_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // channel read port
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [127:0] rd_data,
    input  logic [7:0]   rd_tag,

    // return crossbar
    input  logic         granted,
    output logic         head_valid,
    output logic         second_valid,
    output logic [1:0]   head_beat,
    output logic [127:0] head_data,
    output logic [7:0]   head_tag
);

    logic       push;
    logic       write_index;
    logic       read_index;
    logic [1:0] count;
    logic [1:0] count_next;

    assign push = rd_valid & rd_ready;

    // skid entries
    logic [1:0]        entry_load;
    logic [1:0]        entry_clk;
    logic [1:0][135:0] entry;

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

        assign entry[k] = entry_q;
    end

    assign head_data = entry[read_index][127:0];
    assign head_tag  = entry[read_index][135:128];

    // occupancy and pointers
    // A grant pops the head at the next edge, so the pop is the registered grant.
    always_comb begin
        case ({push, granted})
            2'b10:   count_next = count + 2'd1;
            2'b01:   count_next = count - 2'd1;
            default: count_next = count;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 1'b0;
            read_index  <= 1'b0;
            count       <= 2'd0;
            head_beat   <= 2'd0;
            rd_ready    <= 1'b0;
        end else begin
            write_index <= write_index ^ push;
            read_index  <= read_index ^ granted;
            count       <= count_next;
            head_beat   <= head_beat + {1'b0, granted};
            rd_ready    <= (count_next != 2'd2);
        end
    end

    assign head_valid   = (count != 2'd0);
    assign second_valid = (count == 2'd2);

endmodule
