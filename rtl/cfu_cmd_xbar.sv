// ============================================================================
// cfu_cmd_xbar.sv : request selection for one channel
// ============================================================================

module cfu_cmd_xbar (
    // spine tap, this channel's column
    input  logic [3:0]       tap_select,
    input  logic [3:1][1:0]  tap_rank,

    // place[i][j]: request position i is the channel's j-th request
    output logic [3:0][3:0]  queue_place
);

    logic [3:0][1:0] rank;

    assign rank = {tap_rank, 2'd0};

    for (genvar i = 0; i < 4; i++) begin : g_position
        for (genvar j = 0; j < 4; j++) begin : g_place
            assign queue_place[i][j] = tap_select[i] & (rank[i] == 2'(j));
        end
    end

endmodule
