// ============================================================================
// cfu_repack.sv : repack buffer, line slots and tag table
// ============================================================================

module cfu_repack #(
    parameter int PORTS = 12
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // return lanes
    input  logic [1:0]             lane_valid,
    input  logic [1:0]             lane_high,
    input  logic [1:0][PORTS-1:0]  lane_grant,
    input  logic [1:0][127:0]      lane_data,
    input  logic [7:0]             lane_tag,
    output logic                   slot_free,

    // complete lines
    output logic                   complete_valid,
    output logic [5:0]             complete_slot,
    input  logic                   complete_take,

    // tag lookup
    input  logic [5:0]             tag_slot,
    output logic [7:0]             tag,

    // slot reads
    input  logic                   read_enable,
    input  logic [6:0]             read_row,
    output logic [255:0]           read_data
);

    localparam int SLOTS = 64;

    // ------------------------------------------------------------------------
    // Free list
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0][5:0] free_entry;
    logic [5:0]            free_read;
    logic [5:0]            free_write;
    logic                  free_first_pass;
    logic [6:0]            free_count;
    logic [6:0]            free_count_next;
    logic                  free_many;
    logic                  free_one;
    logic [5:0]            free_head;
    logic                  allocate;
    logic                  release_slot;

    // A granted beat 0 takes the head slot as its write register loads.
    assign allocate     = lane_valid[0] & ~lane_high[0];
    assign release_slot = read_enable & read_row[0];

    // Entries met on the first pass after reset were never written, so the
    // read pointer itself is the slot number and the list needs no reset values.
    assign free_head = free_first_pass ? free_read : free_entry[free_read];

    // The allocation still pending from the current grant is taken off first.
    // The count is compared a cycle ahead, into flags, so that slot_free is
    // two gates on flip-flops when it reaches the lane arbiter.
    assign slot_free = free_many | (free_one & ~allocate);

    always_comb begin
        case ({allocate, release_slot})
            2'b10:   free_count_next = free_count - 7'd1;
            2'b01:   free_count_next = free_count + 7'd1;
            default: free_count_next = free_count;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_read       <= 6'd0;
            free_write      <= 6'd0;
            free_first_pass <= 1'b1;
            free_count      <= 7'd64;
            free_many       <= 1'b1;
            free_one        <= 1'b0;
        end else begin
            if (allocate) begin
                free_read <= free_read + 6'd1;
                if (free_read == 6'd63) begin
                    free_first_pass <= 1'b0;
                end
            end
            if (release_slot) begin
                free_write <= free_write + 6'd1;
            end
            free_count <= free_count_next;
            free_many  <= (free_count_next > 7'd1);
            free_one   <= (free_count_next == 7'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (release_slot) begin
            free_entry[free_write] <= read_row[6:1];
        end
    end

    // ------------------------------------------------------------------------
    // Line slot of each port
    // ------------------------------------------------------------------------

    logic [PORTS-1:0][5:0] line_slot;
    logic [1:0][5:0]       lane_slot;

    always_ff @(posedge clk) begin
        for (int p = 0; p < PORTS; p++) begin
            if (allocate & lane_grant[0][p]) begin
                line_slot[p] <= free_head;
            end
        end
    end

    always_comb begin
        lane_slot = '0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int p = 0; p < PORTS; p++) begin
                lane_slot[lane] = lane_slot[lane] | ({6{lane_grant[lane][p]}} & line_slot[p]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write registers
    // ------------------------------------------------------------------------

    logic [1:0]        write_valid;
    logic [1:0][6:0]   write_row;
    logic [1:0]        write_clk;
    logic [127:0]      write_data_0;
    logic [7:0]        write_tag;
    logic [127:0]      write_data_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= '0;
        end else begin
            write_valid <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        write_row[0] <= {allocate ? free_head : lane_slot[0], lane_high[0]};
        write_row[1] <= {lane_slot[1], lane_high[1]};
    end

    cfu_clock_gate u_write_gate_0 (
        .clk       (clk),
        .enable    (lane_valid[0]),
        .scan_en   (scan_en),
        .gated_clk (write_clk[0])
    );

    cfu_clock_gate u_write_gate_1 (
        .clk       (clk),
        .enable    (lane_valid[1]),
        .scan_en   (scan_en),
        .gated_clk (write_clk[1])
    );

    always_ff @(posedge write_clk[0]) begin
        write_data_0 <= lane_data[0];
        write_tag    <= lane_tag;
    end

    always_ff @(posedge write_clk[1]) begin
        write_data_1 <= lane_data[1];
    end

    // ------------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0][7:0] tag_table;

    always_ff @(posedge clk) begin
        if (write_valid[0] & ~write_row[0][0]) begin
            tag_table[write_row[0][6:1]] <= write_tag;
        end
    end

    assign tag = tag_table[tag_slot];

    // ------------------------------------------------------------------------
    // Slot macros
    // ------------------------------------------------------------------------

    // Lane 0 fills bits 127:0 of a row (macros 0 and 1), lane 1 bits 255:128.
    logic [3:0][63:0] macro_write_data;

    assign macro_write_data[0] = write_data_0[63:0];
    assign macro_write_data[1] = write_data_0[127:64];
    assign macro_write_data[2] = write_data_1[63:0];
    assign macro_write_data[3] = write_data_1[127:64];

    for (genvar m = 0; m < 4; m++) begin : g_macro
        cfu_repack_ram u_ram (
            .clk          (clk),
            .write_enable (write_valid[m / 2]),
            .write_addr   (write_row[m / 2]),
            .write_data   (macro_write_data[m]),
            .read_enable  (read_enable),
            .read_addr    (read_row),
            .read_data    (read_data[64 * m +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Complete lines
    // ------------------------------------------------------------------------

    // The grant of beat 3 marks its line complete. The packer can take that
    // line in the same cycle, ahead of the queue, when the queue is empty.
    // Such a line is still pushed and popped at once, so that the push and
    // the queue entries do not wait for the packer's decision.
    logic                  line_done;
    logic [SLOTS-1:0][5:0] complete_entry;
    logic [7:0]            read_group;
    logic [7:0]            read_place;
    logic [5:0]            complete_write;
    logic [6:0]            complete_count;
    logic [6:0]            complete_count_next;
    logic                  complete_queued;
    logic [5:0]            complete_head;

    assign line_done      = lane_valid[1] & lane_high[1];
    assign complete_valid = complete_queued | line_done;
    assign complete_slot  = complete_queued ? complete_head : lane_slot[1];

    // The head is read out of the queue into a register a cycle late, to
    // keep the 64-way read off the packer's decision. This is safe because
    // the packer takes a line only at a pair start, so never in the cycle
    // after a take. A line pushed into an empty queue goes to the head
    // register directly. The read pointer is kept one-hot, as a group of
    // eight entries and a place in the group, so that each entry is selected
    // by one gate on flip-flops.
    logic       head_written;
    logic [5:0] head_read;

    assign head_written = line_done & read_group[complete_write[5:3]] & read_place[complete_write[2:0]];

    always_comb begin
        head_read = '0;
        for (int k = 0; k < SLOTS; k++) begin
            head_read = head_read | ({6{read_group[k / 8] & read_place[k % 8]}} & complete_entry[k]);
        end
    end

    always_ff @(posedge clk) begin
        complete_head <= head_written ? lane_slot[1] : head_read;
    end

    always_comb begin
        case ({line_done, complete_take})
            2'b10:   complete_count_next = complete_count + 7'd1;
            2'b01:   complete_count_next = complete_count - 7'd1;
            default: complete_count_next = complete_count;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_group      <= 8'd1;
            read_place      <= 8'd1;
            complete_write  <= 6'd0;
            complete_count  <= 7'd0;
            complete_queued <= 1'b0;
        end else begin
            if (complete_take) begin
                read_place <= {read_place[6:0], read_place[7]};
                if (read_place[7]) begin
                    read_group <= {read_group[6:0], read_group[7]};
                end
            end
            if (line_done) begin
                complete_write <= complete_write + 6'd1;
            end
            complete_count  <= complete_count_next;
            complete_queued <= (complete_count_next != 7'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (line_done) begin
            complete_entry[complete_write] <= lane_slot[1];
        end
    end

endmodule
