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
    input  logic [3:0][1:0]     in_req_rank,
    input  logic                in_fill_valid,
    input  logic [3:0]          in_fill_channel,
    input  logic                in_fill_half,
    input  logic [255:0]        in_data,

    // stage 1: fill announcement for the near tiles
    output logic                stage1_fill_valid,
    output logic [3:0]          stage1_fill_channel,
    output logic                stage1_fill_half,

    // stage 2: tap of the near tiles, fill announcement for the far tiles
    output logic [3:0]          stage2_req_accept,
    output logic [3:0][3:0]     stage2_req_channel,
    output logic [3:0][1:0]     stage2_req_rank,
    output logic                stage2_fill_valid,
    output logic [3:0]          stage2_fill_channel,
    output logic                stage2_fill_half,
    output logic [255:0]        stage2_data,

    // stage 3: tap of the far tiles
    output logic [3:0]          stage3_req_accept,
    output logic [3:0][3:0]     stage3_req_channel,
    output logic [3:0][1:0]     stage3_req_rank,
    output logic [255:0]        stage3_data
);

    logic [3:0]      stage1_req_accept;
    logic [3:0][3:0] stage1_req_channel;
    logic [3:0][1:0] stage1_req_rank;
    logic [255:0]    stage1_data;

    logic            in_busy;
    logic            stage1_busy;
    logic            stage2_busy;

    assign in_busy     = (|in_req_accept) | in_fill_valid;
    assign stage1_busy = (|stage1_req_accept) | stage1_fill_valid;
    assign stage2_busy = (|stage2_req_accept) | stage2_fill_valid;

    // ------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_req_accept <= '0;
            stage1_fill_valid <= 1'b0;
            stage2_req_accept <= '0;
            stage2_fill_valid <= 1'b0;
            stage3_req_accept <= '0;
        end else begin
            stage1_req_accept <= in_req_accept;
            stage1_fill_valid <= in_fill_valid;
            stage2_req_accept <= stage1_req_accept;
            stage2_fill_valid <= stage1_fill_valid;
            stage3_req_accept <= stage2_req_accept;
        end
    end

    // ------------------------------------------------------------------------
    // Channel, rank and half fields
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        stage1_req_channel  <= in_req_channel;
        stage1_req_rank     <= in_req_rank;
        stage1_fill_channel <= in_fill_channel;
        stage1_fill_half    <= in_fill_half;
        stage2_req_channel  <= stage1_req_channel;
        stage2_req_rank     <= stage1_req_rank;
        stage2_fill_channel <= stage1_fill_channel;
        stage2_fill_half    <= stage1_fill_half;
        stage3_req_channel  <= stage2_req_channel;
        stage3_req_rank     <= stage2_req_rank;
    end

    // ------------------------------------------------------------------------
    // Slot data
    // ------------------------------------------------------------------------
    // The write buffers take their data straight from stages 2 and 3, so a
    // stage must hold its slot until the next slot with an accepted item.
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;

    cfu_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (in_busy),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    cfu_clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_busy),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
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

    always_ff @(posedge stage2_clk) begin
        stage2_data <= stage1_data;
    end

    always_ff @(posedge stage3_clk) begin
        stage3_data <= stage2_data;
    end

endmodule
