// ============================================================================
// cfu_wr_spine.sv : three slot register stages along the strip
// ============================================================================

module cfu_wr_spine (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // decoded slot
    input  logic [3:0]          in_req_accept,
    input  logic [3:0][3:0]     in_req_channel,
    input  logic                in_fill_valid,
    input  logic [3:0]          in_fill_channel,
    input  logic                in_fill_half,
    input  logic [255:0]        in_data,

    // fill announcement of each channel, one stage ahead of its tap
    output logic [11:0]         fill_announce,

    // stage 1: fill half for the near tiles
    output logic                stage1_fill_half,

    // stage 2: tap of the near tiles, fill half for the far tiles
    output logic [3:0][11:0]    stage2_req_select,
    output logic [3:1][1:0]     stage2_req_rank,
    output logic                stage2_fill_half,
    output logic [255:0]        stage2_west_data,
    output logic [255:0]        stage2_east_data,

    // stage 3: tap of the far tiles; far fields hold channels 4, 5, 10 and 11
    output logic [3:0][3:0]     stage3_req_select,
    output logic [3:1][1:0]     stage3_req_rank,
    output logic [255:0]        stage3_data
);

    localparam int CHANNELS = 12;
    localparam int FAR      = 4;

    localparam int FAR_CHANNEL [FAR] = '{4, 5, 10, 11};

    logic [3:0]      stage1_req_accept;
    logic [3:0][3:0] stage1_req_channel;
    logic [11:0]     stage1_fill_select;
    logic [3:0]      stage2_fill_select;
    logic [255:0]    stage1_data;
    logic            stage2_req_any;

    logic            in_busy;
    logic            stage1_busy;
    logic            stage2_busy;

    assign in_busy     = (|in_req_accept) | in_fill_valid;
    assign stage1_busy = (|stage1_req_accept) | (|stage1_fill_select);
    assign stage2_busy = stage2_req_any | (|stage2_fill_select);

    // ------------------------------------------------------------------------
    // Request select and rank
    // ------------------------------------------------------------------------
    // Both are formed on the way into stage 2, where the cycle is short of
    // logic, so that a tile finds its own requests and their order in flops.
    // The rank of a request counts the earlier accepted requests of the slot
    // for the same channel. Position 0 always has rank 0.
    logic [3:0][CHANNELS-1:0] select;
    logic [3:1][1:0]          rank;

    for (genvar i = 0; i < 4; i++) begin : g_select
        for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
            assign select[i][c] = stage1_req_accept[i] & (stage1_req_channel[i] == 4'(c));
        end
    end

    always_comb begin
        rank = '0;
        for (int i = 1; i < 4; i++) begin
            for (int j = 0; j < i; j++) begin
                if (stage1_req_accept[j] && (stage1_req_channel[j] == stage1_req_channel[i])) begin
                    rank[i] = rank[i] + 2'd1;
                end
            end
        end
    end

    // fill announcement, one bit a channel
    logic [CHANNELS-1:0] fill_select;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_fill
        assign fill_select[c] = in_fill_valid & (in_fill_channel == 4'(c));
    end

    // near channels from stage 1, far channels from stage 2
    always_comb begin
        fill_announce = stage1_fill_select;
        for (int f = 0; f < FAR; f++) begin
            fill_announce[FAR_CHANNEL[f]] = stage2_fill_select[f];
        end
    end

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_req_accept  <= '0;
            stage1_fill_select <= '0;
            stage2_req_select  <= '0;
            stage2_req_any     <= 1'b0;
            stage2_fill_select <= '0;
            stage3_req_select  <= '0;
        end else begin
            stage1_req_accept  <= in_req_accept;
            stage1_fill_select <= fill_select;
            stage2_req_select  <= select;
            stage2_req_any     <= |stage1_req_accept;
            for (int f = 0; f < FAR; f++) begin
                stage2_fill_select[f] <= stage1_fill_select[FAR_CHANNEL[f]];
                for (int i = 0; i < 4; i++) begin
                    stage3_req_select[i][f] <= stage2_req_select[i][FAR_CHANNEL[f]];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel, rank and half fields
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        stage1_req_channel <= in_req_channel;
        stage1_fill_half   <= in_fill_half;
        stage2_req_rank    <= rank;
        stage2_fill_half   <= stage1_fill_half;
        stage3_req_rank    <= stage2_req_rank;
    end

    // ------------------------------------------------------------------------
    // Slot data
    // ------------------------------------------------------------------------
    // The write buffers take their data straight from stages 2 and 3, so a
    // stage must hold its slot until the next slot with an accepted item.
    // Stage 2 holds its slot twice, once for channels 0, 1, 6 and 7 and once
    // for channels 2, 3, 8 and 9 and stage 3, so that each bank is placed
    // amid its own loads instead of at the west end of all of them.
    logic stage1_clk;
    logic stage2_west_clk;
    logic stage2_east_clk;
    logic stage3_clk;

    cfu_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (in_busy),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    cfu_clock_gate u_stage2_west_gate (
        .clk       (clk),
        .enable    (stage1_busy),
        .scan_en   (scan_en),
        .gated_clk (stage2_west_clk)
    );

    cfu_clock_gate u_stage2_east_gate (
        .clk       (clk),
        .enable    (stage1_busy),
        .scan_en   (scan_en),
        .gated_clk (stage2_east_clk)
    );

    cfu_clock_gate u_stage3_gate (
        .clk       (clk),
        .enable    (stage2_busy),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_data <= in_data;
    end

    always_ff @(posedge stage2_west_clk) begin
        stage2_west_data <= stage1_data;
    end

    always_ff @(posedge stage2_east_clk) begin
        stage2_east_data <= stage1_data;
    end

    always_ff @(posedge stage3_clk) begin
        stage3_data <= stage2_east_data;
    end

endmodule
