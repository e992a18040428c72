// ============================================================================
// cfu_cmd_xbar.sv : request selection for one channel
// ============================================================================

module cfu_cmd_xbar #(
    parameter int CHANNEL = 0
) (
    // spine tap
    input  logic [3:0]       tap_accept,
    input  logic [3:0][3:0]  tap_channel,
    input  logic [3:0][1:0]  tap_rank,
    input  logic [191:0]     tap_requests,

    // requests of this channel in request order
    output logic [3:0]       queue_valid,
    output logic [3:0][47:0] queue_data
);

    // place[i][j]: request position i is the channel's j-th request
    logic [3:0][3:0] place;

    for (genvar i = 0; i < 4; i++) begin : g_position
        logic selected;

        assign selected = tap_accept[i] & (tap_channel[i] == 4'(CHANNEL));

        for (genvar j = 0; j < 4; j++) begin : g_place
            assign place[i][j] = selected & (tap_rank[i] == 2'(j));
        end
    end

    always_comb begin
        queue_valid = '0;
        queue_data  = '0;
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                queue_valid[j] = queue_valid[j] | place[i][j];
                queue_data[j]  = queue_data[j] | ({48{place[i][j]}} & tap_requests[48*i +: 48]);
            end
        end
    end

endmodule
