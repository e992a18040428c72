// ============================================================================
// cfu_inbound.sv : inbound path from D2D to the channel ports
// ============================================================================

module cfu_inbound #(
    parameter int QUEUE_DEPTH = 6
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                rx_enable,

    // D2D inbound
    input  logic                d2d_rx_valid,
    output logic                d2d_rx_ready,
    input  logic [255:0]        d2d_rx_data,

    // channel command ports
    output logic [11:0]         cmd_valid,
    input  logic [11:0]         cmd_ready,
    output logic [11:0][47:0]   cmd_data,

    // channel write ports
    output logic [11:0]         wr_valid,
    input  logic [11:0]         wr_ready,
    output logic [11:0][127:0]  wr_data,
    output logic [11:0]         wr_last,

    // credits to return
    output logic [11:0][2:0]    line_credit_return,
    output logic [11:0][2:0]    cmd_credit_return,

    // status events
    output logic [2:0]          drop_format_count,
    output logic [2:0]          drop_credit_count,
    output logic [2:0]          drop_short_count,
    output logic                drop_orphan,
    output logic                flit_in
);

    localparam int CHANNELS = 12;

    // ------------------------------------------------------------------------
    // Receive register
    // ------------------------------------------------------------------------
    logic         beat_valid;
    logic [2:0]   beat_index;
    logic [255:0] beat_data;

    cfu_rx u_rx (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .rx_enable    (rx_enable),
        .d2d_rx_valid (d2d_rx_valid),
        .d2d_rx_ready (d2d_rx_ready),
        .d2d_rx_data  (d2d_rx_data),
        .beat_valid   (beat_valid),
        .beat_index   (beat_index),
        .beat_data    (beat_data)
    );

    // ------------------------------------------------------------------------
    // Flit decoder
    // ------------------------------------------------------------------------
    logic [CHANNELS-1:0]      cmd_done;
    logic [CHANNELS-1:0]      line_done;
    logic [3:0]               req_accept;
    logic [3:0][3:0]          req_channel;
    logic                     fill_valid;
    logic [3:0]               fill_channel;
    logic                     fill_half;
    logic [255:0]             slot_data;
    logic [CHANNELS-1:0][2:0] short_return;

    cfu_flit_decoder #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_flit_decoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_index        (beat_index),
        .beat_data         (beat_data),
        .cmd_done          (cmd_done),
        .line_done         (line_done),
        .req_accept        (req_accept),
        .req_channel       (req_channel),
        .fill_valid        (fill_valid),
        .fill_channel      (fill_channel),
        .fill_half         (fill_half),
        .slot_data         (slot_data),
        .short_return      (short_return),
        .drop_format_count (drop_format_count),
        .drop_credit_count (drop_credit_count),
        .drop_short_count  (drop_short_count),
        .drop_orphan       (drop_orphan),
        .flit_in           (flit_in)
    );

    // ------------------------------------------------------------------------
    // Spine
    // ------------------------------------------------------------------------
    logic [11:0]      fill_announce;
    logic             stage1_fill_half;
    logic [3:0][11:0] stage2_req_select;
    logic [3:1][1:0]  stage2_req_rank;
    logic             stage2_fill_half;
    logic [255:0]     stage2_west_data;
    logic [255:0]     stage2_east_data;
    logic [3:0][3:0]  stage3_req_select;
    logic [3:1][1:0]  stage3_req_rank;
    logic [255:0]     stage3_data;

    cfu_wr_spine u_wr_spine (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .in_req_accept       (req_accept),
        .in_req_channel      (req_channel),
        .in_fill_valid       (fill_valid),
        .in_fill_channel     (fill_channel),
        .in_fill_half        (fill_half),
        .in_data             (slot_data),
        .fill_announce       (fill_announce),
        .stage1_fill_half    (stage1_fill_half),
        .stage2_req_select   (stage2_req_select),
        .stage2_req_rank     (stage2_req_rank),
        .stage2_fill_half    (stage2_fill_half),
        .stage2_west_data    (stage2_west_data),
        .stage2_east_data    (stage2_east_data),
        .stage3_req_select   (stage3_req_select),
        .stage3_req_rank     (stage3_req_rank),
        .stage3_data         (stage3_data)
    );

    // ------------------------------------------------------------------------
    // Channel tiles
    // ------------------------------------------------------------------------
    // Channels 4, 5, 10 and 11 lie beyond spine stage 3 and tap it, one cycle
    // later than the others, which tap stage 2. Stage 3 carries the request
    // selects of these four channels only, in that order.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        localparam bit FAR      = (c == 4) || (c == 5) || (c == 10) || (c == 11);
        localparam bit WEST     = (c == 0) || (c == 1) || (c == 6) || (c == 7);
        localparam int FAR_SLOT = (c == 4) ? 0 : (c == 5) ? 1 : (c == 10) ? 2 : 3;

        logic            announce_half;
        logic [3:0]      tap_select;
        logic [3:1][1:0] tap_rank;
        logic [255:0]    tap_data;

        if (FAR) begin : g_far
            assign announce_half = stage2_fill_half;
            assign tap_rank      = stage3_req_rank;
            assign tap_data      = stage3_data;
            for (genvar i = 0; i < 4; i++) begin : g_select
                assign tap_select[i] = stage3_req_select[i][FAR_SLOT];
            end
        end else begin : g_near
            assign announce_half = stage1_fill_half;
            assign tap_rank      = stage2_req_rank;
            assign tap_data      = WEST ? stage2_west_data : stage2_east_data;
            for (genvar i = 0; i < 4; i++) begin : g_select
                assign tap_select[i] = stage2_req_select[i][c];
            end
        end

        // command path
        logic [3:0][3:0] queue_place;

        cfu_cmd_xbar u_cmd_xbar (
            .tap_select  (tap_select),
            .tap_rank    (tap_rank),
            .queue_place (queue_place)
        );

        cfu_cmd_queue #(
            .QUEUE_DEPTH (QUEUE_DEPTH)
        ) u_cmd_queue (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .queue_place    (queue_place),
            .queue_requests (tap_data[191:0]),
            .cmd_valid      (cmd_valid[c]),
            .cmd_ready      (cmd_ready[c]),
            .cmd_data       (cmd_data[c]),
            .cmd_done       (cmd_done[c])
        );

        // write path
        logic         drain_room;
        logic         ram_ce;
        logic         ram_we;
        logic [5:0]   ram_addr;
        logic         row_read;
        logic [255:0] row_data;

        cfu_wbuf_arbiter u_wbuf_arbiter (
            .clk              (clk),
            .rst_n            (rst_n),
            .announce_fill    (fill_announce[c]),
            .announce_half    (announce_half),
            .drain_room       (drain_room),
            .ram_ce           (ram_ce),
            .ram_we           (ram_we),
            .ram_addr         (ram_addr),
            .row_read         (row_read)
        );

        cfu_wbuf_ram u_wbuf_ram (
            .clk   (clk),
            .ce    (ram_ce),
            .we    (ram_we),
            .addr  (ram_addr),
            .wdata (tap_data),
            .rdata (row_data)
        );

        cfu_wr_port u_wr_port (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .row_read   (row_read),
            .row_odd    (ram_addr[0]),
            .row_data   (row_data),
            .drain_room (drain_room),
            .wr_valid   (wr_valid[c]),
            .wr_ready   (wr_ready[c]),
            .wr_data    (wr_data[c]),
            .wr_last    (wr_last[c]),
            .line_done  (line_done[c])
        );
    end

    // ------------------------------------------------------------------------
    // Credit returns
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_credit_return <= '0;
            cmd_credit_return  <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                line_credit_return[c] <= short_return[c] + 3'(line_done[c]);
                cmd_credit_return[c]  <= short_return[c] + 3'(cmd_done[c]);
            end
        end
    end

endmodule
