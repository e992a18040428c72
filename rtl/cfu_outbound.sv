// ============================================================================
// cfu_outbound.sv : outbound path from read ports to D2D
// ============================================================================

module cfu_outbound (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // configuration and credit returns
    input  logic [7:0]          credit_wait,
    input  logic [11:0][2:0]    line_credit_return,
    input  logic [11:0][2:0]    cmd_credit_return,

    // channel read ports
    input  logic [11:0]         rd_valid,
    output logic [11:0]         rd_ready,
    input  logic [11:0][127:0]  rd_data,
    input  logic [11:0][7:0]    rd_tag,

    // D2D outbound
    output logic                d2d_tx_valid,
    input  logic                d2d_tx_ready,
    output logic [255:0]        d2d_tx_data,
    output logic                flit_out
);

    localparam int CHANNELS = 12;

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    logic [CHANNELS-1:0][3:0]        head_request;
    logic [CHANNELS-1:0]             second_valid;
    logic [CHANNELS-1:0]             read_index;
    logic [CHANNELS-1:0][1:0][135:0] entry_data;
    logic [CHANNELS-1:0]             granted;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_port
        cfu_rd_port u_rd_port (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .rd_valid       (rd_valid[c]),
            .rd_ready       (rd_ready[c]),
            .rd_data        (rd_data[c]),
            .rd_tag         (rd_tag[c]),
            .granted        (granted[c]),
            .head_request   (head_request[c]),
            .second_valid   (second_valid[c]),
            .read_index     (read_index[c]),
            .entry_data     (entry_data[c])
        );
    end

    // ------------------------------------------------------------------------
    // Return crossbar
    // ------------------------------------------------------------------------

    logic                        slot_free;
    logic [1:0]                  lane_valid;
    logic [1:0]                  lane_high;
    logic [1:0][CHANNELS-1:0]    lane_grant;
    logic [1:0][127:0]           lane_data;
    logic [7:0]                  lane_tag;

    cfu_ret_xbar #(
        .PORTS (CHANNELS)
    ) u_ret_xbar (
        .clk            (clk),
        .rst_n          (rst_n),
        .head_request   (head_request),
        .second_valid   (second_valid),
        .read_index     (read_index),
        .entry_data     (entry_data),
        .granted        (granted),
        .slot_free      (slot_free),
        .lane_valid     (lane_valid),
        .lane_high      (lane_high),
        .lane_grant     (lane_grant),
        .lane_data      (lane_data),
        .lane_tag       (lane_tag)
    );

    // ------------------------------------------------------------------------
    // Repack buffer
    // ------------------------------------------------------------------------

    logic         complete_valid;
    logic [5:0]   complete_slot;
    logic         complete_take;
    logic [5:0]   tag_slot;
    logic [7:0]   tag;
    logic         read_enable;
    logic [6:0]   read_row;
    logic [255:0] read_data;

    cfu_repack #(
        .PORTS (CHANNELS)
    ) u_repack (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_valid     (lane_valid),
        .lane_high      (lane_high),
        .lane_grant     (lane_grant),
        .lane_data      (lane_data),
        .lane_tag       (lane_tag),
        .slot_free      (slot_free),
        .complete_valid (complete_valid),
        .complete_slot  (complete_slot),
        .complete_take  (complete_take),
        .tag_slot       (tag_slot),
        .tag            (tag),
        .read_enable    (read_enable),
        .read_row       (read_row),
        .read_data      (read_data)
    );

    // ------------------------------------------------------------------------
    // Flit packer
    // ------------------------------------------------------------------------

    cfu_flit_packer #(
        .CHANNELS (CHANNELS)
    ) u_flit_packer (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .credit_wait        (credit_wait),
        .line_credit_return (line_credit_return),
        .cmd_credit_return  (cmd_credit_return),
        .complete_valid     (complete_valid),
        .complete_slot      (complete_slot),
        .complete_take      (complete_take),
        .tag_slot           (tag_slot),
        .tag                (tag),
        .read_enable        (read_enable),
        .read_row           (read_row),
        .read_data          (read_data),
        .d2d_tx_valid       (d2d_tx_valid),
        .d2d_tx_ready       (d2d_tx_ready),
        .d2d_tx_data        (d2d_tx_data),
        .flit_out           (flit_out)
    );

endmodule
