// ============================================================================
// cfu_ret_xbar.sv : 12-to-2 read return lanes and arbiters
// ============================================================================

module cfu_ret_xbar #(
    parameter int PORTS = 12
) (
    input  logic                         clk,
    input  logic                         rst_n,

    // read ports
    input  logic [PORTS-1:0][3:0]        head_request,
    input  logic [PORTS-1:0]             second_valid,
    input  logic [PORTS-1:0]             read_index,
    input  logic [PORTS-1:0][1:0][135:0] entry_data,
    output logic [PORTS-1:0]             granted,

    // repack buffer
    input  logic                         slot_free,
    output logic [1:0]                   lane_valid,
    output logic [1:0]                   lane_high,
    output logic [1:0][PORTS-1:0]        lane_grant,
    output logic [1:0][127:0]            lane_data,
    output logic [7:0]                   lane_tag
);

    localparam int HALF   = PORTS / 2;
    localparam int GROUP  = 4;
    localparam int GROUPS = PORTS / GROUP;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // Each port asks for its oldest beat not yet granted. A port granted at
    // the last edge is asking for its second entry, which is on the other lane
    // and holds the next beat. The ports send their head beat decoded, so each
    // request is one gate on the ports' flip-flops and the local grant.
    logic [1:0][PORTS-1:0] high_request;
    logic [1:0][PORTS-1:0] low_request;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            for (int lane = 0; lane < 2; lane++) begin
                high_request[lane][p] = (lane_grant[1 - lane][p] & second_valid[p] & head_request[p][1 + lane])
                                      | (~lane_grant[lane][p] & head_request[p][2 + lane]);
                low_request[lane][p]  = (lane_grant[1 - lane][p] & second_valid[p] & head_request[p][(3 + lane) % 4])
                                      | (~lane_grant[lane][p] & head_request[p][lane]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane arbiters
    // ------------------------------------------------------------------------

    // Each lane grants high beats first and low beats only when no port
    // asks for a high beat. A beat 0 takes a line slot, so lane 0 holds its
    // low beats back while none is free. slot_free is applied last, since it
    // comes from the repack buffer's counters and not from the ports.
    //
    // Within a class the ports are arbitrated in two levels, in groups of
    // four, because a flat 12-port round-robin is synthesized as one long
    // chain that does not meet timing once the wires from the ports are
    // added. The two levels still keep a single pointer, so the order is
    // that of the flat round-robin. The group mask holds the groups above
    // the last winner, and only the winning group keeps a place mask, so
    // that group is searched first above the winner and last below it.
    // Separate pointers in each group would change the order in which lines
    // complete, and with it how full the outbound flits run.
    logic [1:0][PORTS-1:0]               grant_next;
    logic [1:0]                          any_high;
    logic [1:0]                          grant_any;
    logic [1:0]                          low_allowed;
    logic [1:0][GROUPS-1:0]              group_mask;
    logic [1:0][GROUPS-1:0][GROUP-1:0]   place_mask;
    logic [1:0][GROUPS-1:0]              group_mask_next;
    logic [1:0][GROUPS-1:0][GROUP-1:0]   place_mask_next;
    logic [1:0][GROUPS-1:0]              group_won;

    assign low_allowed = {1'b1, slot_free};

    // The first candidate among the masked places, else the first candidate.
    function automatic logic [GROUP-1:0] pick_place(
        input logic [GROUP-1:0] vector,
        input logic [GROUP-1:0] mask
    );
        logic [GROUP-1:0] upper;
        logic [GROUP-1:0] source;
        logic [GROUP-1:0] result;
        logic             taken;
        upper  = vector & mask;
        source = (upper != '0) ? upper : vector;
        taken  = 1'b0;
        for (int j = 0; j < GROUP; j++) begin
            result[j] = source[j] & ~taken;
            taken     = taken | source[j];
        end
        return result;
    endfunction

    // The same among the groups, with the groups above the pointer given
    function automatic logic [GROUPS-1:0] pick_group(
        input logic [GROUPS-1:0] vector,
        input logic [GROUPS-1:0] upper
    );
        logic [GROUPS-1:0] source;
        logic [GROUPS-1:0] result;
        logic              taken;
        source = (upper != '0) ? upper : vector;
        taken  = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
            result[g] = source[g] & ~taken;
            taken     = taken | source[g];
        end
        return result;
    endfunction

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [1:0][PORTS-1:0]             candidate;
            logic [1:0][GROUPS-1:0]            group_any;
            logic [1:0][GROUPS-1:0]            group_upper;
            logic [1:0][GROUPS-1:0]            group_pick;
            logic [1:0][GROUPS-1:0][GROUP-1:0] place_pick;
            logic [1:0]                        pick;

            candidate[0] = high_request[lane];
            candidate[1] = low_request[lane];

            for (int c = 0; c < 2; c++) begin
                for (int g = 0; g < GROUPS; g++) begin
                    group_any[c][g]   = |candidate[c][GROUP * g +: GROUP];
                    group_upper[c][g] = (group_any[c][g] & group_mask[lane][g])
                                      | (|(candidate[c][GROUP * g +: GROUP] & place_mask[lane][g]));
                    place_pick[c][g]  = pick_place(candidate[c][GROUP * g +: GROUP], place_mask[lane][g]);
                end
                group_pick[c] = pick_group(group_any[c], group_upper[c]);
            end

            pick[0] = |group_any[0];
            pick[1] = ~pick[0] & (|group_any[1]) & low_allowed[lane];

            any_high[lane]  = pick[0];
            grant_any[lane] = pick[0] | pick[1];

            for (int g = 0; g < GROUPS; g++) begin
                group_won[lane][g] = (pick[0] & group_pick[0][g]) | (pick[1] & group_pick[1][g]);
                for (int j = 0; j < GROUP; j++) begin
                    grant_next[lane][GROUP * g + j] = (pick[0] & group_pick[0][g] & place_pick[0][g][j])
                                                    | (pick[1] & group_pick[1][g] & place_pick[1][g][j]);
                end
            end

            // The ports and groups above the winners are the next masks.
            for (int g = 0; g < GROUPS; g++) begin
                logic [GROUP-1:0] place_won;
                place_won = (pick[0] ? place_pick[0][g] : place_pick[1][g]);
                group_mask_next[lane][g] = 1'b0;
                for (int h = 0; h < g; h++) begin
                    group_mask_next[lane][g] = group_mask_next[lane][g] | group_won[lane][h];
                end
                for (int j = 0; j < GROUP; j++) begin
                    place_mask_next[lane][g][j] = 1'b0;
                    for (int k = 0; k < j; k++) begin
                        place_mask_next[lane][g][j] = place_mask_next[lane][g][j] | place_won[k];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_mask <= '0;
            place_mask <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (grant_any[lane]) begin
                    group_mask[lane] <= group_mask_next[lane];
                    for (int g = 0; g < GROUPS; g++) begin
                        place_mask[lane][g] <= group_won[lane][g] ? place_mask_next[lane][g] : '0;
                    end
                end
            end
        end
    end

    // The grant is kept twice. lane_grant stays with the arbiters and the
    // repack buffer. lane_select holds it once for each skid entry, already
    // matched with the port's read index after its pop, and drives the lane
    // data and the pops out at the tiles. Neither copy carries the other's
    // wire, and no index select waits behind the grant on the lane. Each
    // select is kept once more for each half of the beat, since it gates 64
    // bits of the lane in every half.
    logic [1:0][1:0][PORTS-1:0][1:0] lane_select;
    logic [PORTS-1:0]                read_after;

    for (genvar p = 0; p < PORTS; p++) begin : g_granted
        assign granted[p]    = |{lane_select[0][0][p], lane_select[0][1][p]};
        assign read_after[p] = read_index[p] ^ granted[p];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_grant  <= '0;
            lane_select <= '0;
            lane_valid  <= '0;
            lane_high   <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                lane_grant[lane] <= grant_next[lane];
                for (int p = 0; p < PORTS; p++) begin
                    lane_select[0][lane][p][0] <= grant_next[lane][p] & ~read_after[p];
                    lane_select[0][lane][p][1] <= grant_next[lane][p] & read_after[p];
                    lane_select[1][lane][p][0] <= grant_next[lane][p] & ~read_after[p];
                    lane_select[1][lane][p][1] <= grant_next[lane][p] & read_after[p];
                end
                lane_valid[lane] <= grant_any[lane];
                lane_high[lane]  <= any_high[lane];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane data
    // ------------------------------------------------------------------------

    // Each lane is built as two AND-OR chains, one from each end of the strip,
    // merged at the repack buffer in the centre. Only lane 0 carries a tag,
    // the one of beat 0.
    logic [1:0][PORTS-1:0][127:0] port_data;
    logic [PORTS-1:0][7:0]        port_tag;
    logic [1:0][127:0]            west_data;
    logic [1:0][127:0]            east_data;
    logic [7:0]                   west_tag;
    logic [7:0]                   east_tag;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int h = 0; h < 2; h++) begin
                    port_data[lane][p][64 * h +: 64] = ({64{lane_select[h][lane][p][0]}} & entry_data[p][0][64 * h +: 64])
                                                     | ({64{lane_select[h][lane][p][1]}} & entry_data[p][1][64 * h +: 64]);
                end
            end
            port_tag[p] = ({8{lane_select[1][0][p][0]}} & entry_data[p][0][135:128])
                        | ({8{lane_select[1][0][p][1]}} & entry_data[p][1][135:128]);
        end
    end

    always_comb begin
        west_data = '0;
        east_data = '0;
        west_tag  = '0;
        east_tag  = '0;
        for (int lane = 0; lane < 2; lane++) begin
            for (int c = 0; c < HALF / 2; c++) begin
                west_data[lane] = west_data[lane] | port_data[lane][c] | port_data[lane][c + HALF];
                east_data[lane] = east_data[lane] | port_data[lane][HALF - 1 - c] | port_data[lane][PORTS - 1 - c];
            end
        end
        for (int c = 0; c < HALF / 2; c++) begin
            west_tag = west_tag | port_tag[c] | port_tag[c + HALF];
            east_tag = east_tag | port_tag[HALF - 1 - c] | port_tag[PORTS - 1 - c];
        end
    end

    assign lane_data[0] = west_data[0] | east_data[0];
    assign lane_data[1] = west_data[1] | east_data[1];
    assign lane_tag     = west_tag | east_tag;

endmodule
