// ============================================================================
// cfu_ret_xbar.sv : 12-to-2 read return lanes and arbiters
// ============================================================================

module cfu_ret_xbar #(
    parameter int PORTS = 12
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // read ports
    input  logic [PORTS-1:0]          head_valid,
    input  logic [PORTS-1:0]          second_valid,
    input  logic [PORTS-1:0][1:0]     head_beat,
    input  logic [PORTS-1:0][127:0]   head_data,
    input  logic [PORTS-1:0][7:0]     head_tag,
    output logic [PORTS-1:0]          granted,

    // repack buffer
    input  logic                      slot_free,
    output logic [1:0]                lane_valid,
    output logic [1:0]                lane_high,
    output logic [1:0][PORTS-1:0]     lane_grant,
    output logic [1:0][127:0]         lane_data,
    output logic [7:0]                lane_tag
);

    localparam int HALF = PORTS / 2;

    // Bit i is set when any bit below i is set. Each bit is its own OR tree,
    // so the depth stays logarithmic whatever the synthesis effort.
    function automatic logic [PORTS-1:0] below(input logic [PORTS-1:0] vector);
        logic [PORTS-1:0] result;
        for (int i = 0; i < PORTS; i++) begin
            result[i] = |(vector & ((PORTS'(1) << i) - PORTS'(1)));
        end
        return result;
    endfunction

    // Round-robin pick: the first candidate above the last grant, else the
    // first candidate from port 0.
    function automatic logic [PORTS-1:0] pick(
        input logic [PORTS-1:0] candidates,
        input logic [PORTS-1:0] after_last
    );
        logic [PORTS-1:0] upper;
        logic [PORTS-1:0] upper_first;
        logic [PORTS-1:0] lower_first;
        upper       = candidates & after_last;
        upper_first = upper & ~below(upper);
        lower_first = candidates & ~below(candidates);
        return (upper != '0) ? upper_first : lower_first;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Each port asks for its oldest beat not yet granted. A port granted at
    // the last edge is asking for its second entry, which is on the other lane.
    // Both choices come from the ports' flip-flops and the local grant picks
    // between them, so the request loop stays inside the crossbar.
    logic [1:0][PORTS-1:0] high_request;
    logic [1:0][PORTS-1:0] low_request;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            logic [1:0] next_beat;
            next_beat = head_beat[p] + 2'd1;
            for (int lane = 0; lane < 2; lane++) begin
                high_request[lane][p] = lane_grant[1 - lane][p]
                                      ? second_valid[p] & (next_beat == {1'b1, lane[0]})
                                      : head_valid[p] & ~lane_grant[lane][p] & (head_beat[p] == {1'b1, lane[0]});
                low_request[lane][p]  = lane_grant[1 - lane][p]
                                      ? second_valid[p] & (next_beat == {1'b0, lane[0]})
                                      : head_valid[p] & ~lane_grant[lane][p] & (head_beat[p] == {1'b0, lane[0]});
            end
        end

        // A beat 0 takes a line slot, so lane 0 holds it back while none is free.
        low_request[0] = low_request[0] & {PORTS{slot_free}};
    end

    // ------------------------------------------------------------------------
    // Lane arbiters
    // ------------------------------------------------------------------------

    logic [1:0][PORTS-1:0] grant_next;
    logic [1:0]            any_high;
    logic [1:0]            any_low;
    logic [1:0][PORTS-1:0] last_grant;
    logic [1:0][PORTS-1:0] after_last;

    // The pointer loads straight from the grant flip-flops, a cycle late, and
    // the newest grant is taken from them directly.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            after_last[lane] = below(lane_valid[lane] ? lane_grant[lane] : last_grant[lane]);
            any_high[lane]   = |high_request[lane];
            any_low[lane]    = |low_request[lane];
            grant_next[lane] = any_high[lane] ? pick(high_request[lane], after_last[lane])
                                              : pick(low_request[lane], after_last[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_grant <= '0;
            lane_valid <= '0;
            lane_high  <= '0;
            last_grant <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                lane_grant[lane] <= grant_next[lane];
                lane_valid[lane] <= any_high[lane] | any_low[lane];
                lane_high[lane]  <= any_high[lane];
                if (lane_valid[lane]) begin
                    last_grant[lane] <= lane_grant[lane];
                end
            end
        end
    end

    assign granted = lane_grant[0] | lane_grant[1];

    // ------------------------------------------------------------------------
    // Lane data
    // ------------------------------------------------------------------------

    // Each lane is built as two AND-OR chains, one from each end of the strip,
    // merged at the repack buffer in the centre.
    logic [1:0][127:0] west_data;
    logic [1:0][127:0] east_data;
    logic [7:0]        west_tag;
    logic [7:0]        east_tag;

    always_comb begin
        west_data = '0;
        east_data = '0;
        west_tag  = '0;
        east_tag  = '0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int c = 0; c < HALF / 2; c++) begin
                west_data[lane] = west_data[lane]
                                | ({128{lane_grant[lane][c]}} & head_data[c])
                                | ({128{lane_grant[lane][c + HALF]}} & head_data[c + HALF]);
                east_data[lane] = east_data[lane]
                                | ({128{lane_grant[lane][HALF - 1 - c]}} & head_data[HALF - 1 - c])
                                | ({128{lane_grant[lane][PORTS - 1 - c]}} & head_data[PORTS - 1 - c]);
            end
        end
        for (int c = 0; c < HALF / 2; c++) begin
            west_tag = west_tag
                     | ({8{lane_grant[0][c]}} & head_tag[c])
                     | ({8{lane_grant[0][c + HALF]}} & head_tag[c + HALF]);
            east_tag = east_tag
                     | ({8{lane_grant[0][HALF - 1 - c]}} & head_tag[HALF - 1 - c])
                     | ({8{lane_grant[0][PORTS - 1 - c]}} & head_tag[PORTS - 1 - c]);
        end
    end

    assign lane_data[0] = west_data[0] | east_data[0];
    assign lane_data[1] = west_data[1] | east_data[1];
    assign lane_tag     = west_tag | east_tag;

endmodule
