// ============================================================================
// cfu.sv : channel fan-out unit, top level
// ============================================================================

module cfu #(
    parameter int QUEUE_DEPTH = 6
) (
    // clocks and resets
    input  logic         clk_core,
    input  logic         clk_reg,
    input  logic         scan_clk,
    input  logic         rst_core_n,
    input  logic         rst_reg_n,

    // test
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,

    // D2D inbound
    input  logic         d2d_rx_valid,
    output logic         d2d_rx_ready,
    input  logic [255:0] d2d_rx_data,

    // D2D outbound
    output logic         d2d_tx_valid,
    input  logic         d2d_tx_ready,
    output logic [255:0] d2d_tx_data,

    // channel 0
    output logic         ch0_cmd_valid,
    input  logic         ch0_cmd_ready,
    output logic [47:0]  ch0_cmd_data,
    output logic         ch0_wr_valid,
    input  logic         ch0_wr_ready,
    output logic [127:0] ch0_wr_data,
    output logic         ch0_wr_last,
    input  logic         ch0_rd_valid,
    output logic         ch0_rd_ready,
    input  logic [127:0] ch0_rd_data,
    input  logic [7:0]   ch0_rd_tag,

    // channel 1
    output logic         ch1_cmd_valid,
    input  logic         ch1_cmd_ready,
    output logic [47:0]  ch1_cmd_data,
    output logic         ch1_wr_valid,
    input  logic         ch1_wr_ready,
    output logic [127:0] ch1_wr_data,
    output logic         ch1_wr_last,
    input  logic         ch1_rd_valid,
    output logic         ch1_rd_ready,
    input  logic [127:0] ch1_rd_data,
    input  logic [7:0]   ch1_rd_tag,

    // channel 2
    output logic         ch2_cmd_valid,
    input  logic         ch2_cmd_ready,
    output logic [47:0]  ch2_cmd_data,
    output logic         ch2_wr_valid,
    input  logic         ch2_wr_ready,
    output logic [127:0] ch2_wr_data,
    output logic         ch2_wr_last,
    input  logic         ch2_rd_valid,
    output logic         ch2_rd_ready,
    input  logic [127:0] ch2_rd_data,
    input  logic [7:0]   ch2_rd_tag,

    // channel 3
    output logic         ch3_cmd_valid,
    input  logic         ch3_cmd_ready,
    output logic [47:0]  ch3_cmd_data,
    output logic         ch3_wr_valid,
    input  logic         ch3_wr_ready,
    output logic [127:0] ch3_wr_data,
    output logic         ch3_wr_last,
    input  logic         ch3_rd_valid,
    output logic         ch3_rd_ready,
    input  logic [127:0] ch3_rd_data,
    input  logic [7:0]   ch3_rd_tag,

    // channel 4
    output logic         ch4_cmd_valid,
    input  logic         ch4_cmd_ready,
    output logic [47:0]  ch4_cmd_data,
    output logic         ch4_wr_valid,
    input  logic         ch4_wr_ready,
    output logic [127:0] ch4_wr_data,
    output logic         ch4_wr_last,
    input  logic         ch4_rd_valid,
    output logic         ch4_rd_ready,
    input  logic [127:0] ch4_rd_data,
    input  logic [7:0]   ch4_rd_tag,

    // channel 5
    output logic         ch5_cmd_valid,
    input  logic         ch5_cmd_ready,
    output logic [47:0]  ch5_cmd_data,
    output logic         ch5_wr_valid,
    input  logic         ch5_wr_ready,
    output logic [127:0] ch5_wr_data,
    output logic         ch5_wr_last,
    input  logic         ch5_rd_valid,
    output logic         ch5_rd_ready,
    input  logic [127:0] ch5_rd_data,
    input  logic [7:0]   ch5_rd_tag,

    // channel 6
    output logic         ch6_cmd_valid,
    input  logic         ch6_cmd_ready,
    output logic [47:0]  ch6_cmd_data,
    output logic         ch6_wr_valid,
    input  logic         ch6_wr_ready,
    output logic [127:0] ch6_wr_data,
    output logic         ch6_wr_last,
    input  logic         ch6_rd_valid,
    output logic         ch6_rd_ready,
    input  logic [127:0] ch6_rd_data,
    input  logic [7:0]   ch6_rd_tag,

    // channel 7
    output logic         ch7_cmd_valid,
    input  logic         ch7_cmd_ready,
    output logic [47:0]  ch7_cmd_data,
    output logic         ch7_wr_valid,
    input  logic         ch7_wr_ready,
    output logic [127:0] ch7_wr_data,
    output logic         ch7_wr_last,
    input  logic         ch7_rd_valid,
    output logic         ch7_rd_ready,
    input  logic [127:0] ch7_rd_data,
    input  logic [7:0]   ch7_rd_tag,

    // channel 8
    output logic         ch8_cmd_valid,
    input  logic         ch8_cmd_ready,
    output logic [47:0]  ch8_cmd_data,
    output logic         ch8_wr_valid,
    input  logic         ch8_wr_ready,
    output logic [127:0] ch8_wr_data,
    output logic         ch8_wr_last,
    input  logic         ch8_rd_valid,
    output logic         ch8_rd_ready,
    input  logic [127:0] ch8_rd_data,
    input  logic [7:0]   ch8_rd_tag,

    // channel 9
    output logic         ch9_cmd_valid,
    input  logic         ch9_cmd_ready,
    output logic [47:0]  ch9_cmd_data,
    output logic         ch9_wr_valid,
    input  logic         ch9_wr_ready,
    output logic [127:0] ch9_wr_data,
    output logic         ch9_wr_last,
    input  logic         ch9_rd_valid,
    output logic         ch9_rd_ready,
    input  logic [127:0] ch9_rd_data,
    input  logic [7:0]   ch9_rd_tag,

    // channel 10
    output logic         ch10_cmd_valid,
    input  logic         ch10_cmd_ready,
    output logic [47:0]  ch10_cmd_data,
    output logic         ch10_wr_valid,
    input  logic         ch10_wr_ready,
    output logic [127:0] ch10_wr_data,
    output logic         ch10_wr_last,
    input  logic         ch10_rd_valid,
    output logic         ch10_rd_ready,
    input  logic [127:0] ch10_rd_data,
    input  logic [7:0]   ch10_rd_tag,

    // channel 11
    output logic         ch11_cmd_valid,
    input  logic         ch11_cmd_ready,
    output logic [47:0]  ch11_cmd_data,
    output logic         ch11_wr_valid,
    input  logic         ch11_wr_ready,
    output logic [127:0] ch11_wr_data,
    output logic         ch11_wr_last,
    input  logic         ch11_rd_valid,
    output logic         ch11_rd_ready,
    input  logic [127:0] ch11_rd_data,
    input  logic [7:0]   ch11_rd_tag,

    // register port
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata
);

    localparam int CHANNELS = 12;

    // clock selection
    logic core_clk;
    logic reg_clk;

    cfu_clock_mux u_core_clock_mux (
        .clk_func  (clk_core),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clk)
    );

    cfu_clock_mux u_reg_clock_mux (
        .clk_func  (clk_reg),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (reg_clk)
    );

    // reset release
    logic core_rst_n;
    logic reg_rst_n;

    cfu_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    cfu_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (rst_reg_n),
        .scan_mode (scan_mode),
        .rst_out_n (reg_rst_n)
    );

    // channel buses
    logic [CHANNELS-1:0]        cmd_valid;
    logic [CHANNELS-1:0]        cmd_ready;
    logic [CHANNELS-1:0][47:0]  cmd_data;
    logic [CHANNELS-1:0]        wr_valid;
    logic [CHANNELS-1:0]        wr_ready;
    logic [CHANNELS-1:0][127:0] wr_data;
    logic [CHANNELS-1:0]        wr_last;
    logic [CHANNELS-1:0]        rd_valid;
    logic [CHANNELS-1:0]        rd_ready;
    logic [CHANNELS-1:0][127:0] rd_data;
    logic [CHANNELS-1:0][7:0]   rd_tag;

    // core configuration and status
    logic                       core_running;
    logic [7:0]                 credit_wait;
    logic [CHANNELS-1:0][2:0]   line_credit_return;
    logic [CHANNELS-1:0][2:0]   cmd_credit_return;
    logic [2:0]                 drop_format_count;
    logic [2:0]                 drop_credit_count;
    logic [2:0]                 drop_short_count;
    logic                       drop_orphan;
    logic                       flit_in;
    logic                       flit_out;

    // inbound path
    cfu_inbound #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_inbound (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .rx_enable          (core_running),
        .d2d_rx_valid       (d2d_rx_valid),
        .d2d_rx_ready       (d2d_rx_ready),
        .d2d_rx_data        (d2d_rx_data),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_data           (cmd_data),
        .wr_valid           (wr_valid),
        .wr_ready           (wr_ready),
        .wr_data            (wr_data),
        .wr_last            (wr_last),
        .line_credit_return (line_credit_return),
        .cmd_credit_return  (cmd_credit_return),
        .drop_format_count  (drop_format_count),
        .drop_credit_count  (drop_credit_count),
        .drop_short_count   (drop_short_count),
        .drop_orphan        (drop_orphan),
        .flit_in            (flit_in)
    );

    // outbound path
    cfu_outbound u_outbound (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .credit_wait        (credit_wait),
        .line_credit_return (line_credit_return),
        .cmd_credit_return  (cmd_credit_return),
        .rd_valid           (rd_valid),
        .rd_ready           (rd_ready),
        .rd_data            (rd_data),
        .rd_tag             (rd_tag),
        .d2d_tx_valid       (d2d_tx_valid),
        .d2d_tx_ready       (d2d_tx_ready),
        .d2d_tx_data        (d2d_tx_data),
        .flit_out           (flit_out)
    );

    // registers and crossings
    cfu_regs #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_regs (
        .reg_clk           (reg_clk),
        .reg_rst_n         (reg_rst_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .core_running      (core_running),
        .credit_wait       (credit_wait),
        .drop_format_count (drop_format_count),
        .drop_credit_count (drop_credit_count),
        .drop_short_count  (drop_short_count),
        .drop_orphan       (drop_orphan),
        .flit_in           (flit_in),
        .flit_out          (flit_out)
    );

    // scan chains are stitched in the layout
    assign scan_out = '0;

    // channel port mapping
    assign ch0_cmd_valid = cmd_valid[0];
    assign ch0_cmd_data  = cmd_data[0];
    assign cmd_ready[0]  = ch0_cmd_ready;
    assign ch0_wr_valid  = wr_valid[0];
    assign ch0_wr_data   = wr_data[0];
    assign ch0_wr_last   = wr_last[0];
    assign wr_ready[0]   = ch0_wr_ready;
    assign rd_valid[0]   = ch0_rd_valid;
    assign rd_data[0]    = ch0_rd_data;
    assign rd_tag[0]     = ch0_rd_tag;
    assign ch0_rd_ready  = rd_ready[0];

    assign ch1_cmd_valid = cmd_valid[1];
    assign ch1_cmd_data  = cmd_data[1];
    assign cmd_ready[1]  = ch1_cmd_ready;
    assign ch1_wr_valid  = wr_valid[1];
    assign ch1_wr_data   = wr_data[1];
    assign ch1_wr_last   = wr_last[1];
    assign wr_ready[1]   = ch1_wr_ready;
    assign rd_valid[1]   = ch1_rd_valid;
    assign rd_data[1]    = ch1_rd_data;
    assign rd_tag[1]     = ch1_rd_tag;
    assign ch1_rd_ready  = rd_ready[1];

    assign ch2_cmd_valid = cmd_valid[2];
    assign ch2_cmd_data  = cmd_data[2];
    assign cmd_ready[2]  = ch2_cmd_ready;
    assign ch2_wr_valid  = wr_valid[2];
    assign ch2_wr_data   = wr_data[2];
    assign ch2_wr_last   = wr_last[2];
    assign wr_ready[2]   = ch2_wr_ready;
    assign rd_valid[2]   = ch2_rd_valid;
    assign rd_data[2]    = ch2_rd_data;
    assign rd_tag[2]     = ch2_rd_tag;
    assign ch2_rd_ready  = rd_ready[2];

    assign ch3_cmd_valid = cmd_valid[3];
    assign ch3_cmd_data  = cmd_data[3];
    assign cmd_ready[3]  = ch3_cmd_ready;
    assign ch3_wr_valid  = wr_valid[3];
    assign ch3_wr_data   = wr_data[3];
    assign ch3_wr_last   = wr_last[3];
    assign wr_ready[3]   = ch3_wr_ready;
    assign rd_valid[3]   = ch3_rd_valid;
    assign rd_data[3]    = ch3_rd_data;
    assign rd_tag[3]     = ch3_rd_tag;
    assign ch3_rd_ready  = rd_ready[3];

    assign ch4_cmd_valid = cmd_valid[4];
    assign ch4_cmd_data  = cmd_data[4];
    assign cmd_ready[4]  = ch4_cmd_ready;
    assign ch4_wr_valid  = wr_valid[4];
    assign ch4_wr_data   = wr_data[4];
    assign ch4_wr_last   = wr_last[4];
    assign wr_ready[4]   = ch4_wr_ready;
    assign rd_valid[4]   = ch4_rd_valid;
    assign rd_data[4]    = ch4_rd_data;
    assign rd_tag[4]     = ch4_rd_tag;
    assign ch4_rd_ready  = rd_ready[4];

    assign ch5_cmd_valid = cmd_valid[5];
    assign ch5_cmd_data  = cmd_data[5];
    assign cmd_ready[5]  = ch5_cmd_ready;
    assign ch5_wr_valid  = wr_valid[5];
    assign ch5_wr_data   = wr_data[5];
    assign ch5_wr_last   = wr_last[5];
    assign wr_ready[5]   = ch5_wr_ready;
    assign rd_valid[5]   = ch5_rd_valid;
    assign rd_data[5]    = ch5_rd_data;
    assign rd_tag[5]     = ch5_rd_tag;
    assign ch5_rd_ready  = rd_ready[5];

    assign ch6_cmd_valid = cmd_valid[6];
    assign ch6_cmd_data  = cmd_data[6];
    assign cmd_ready[6]  = ch6_cmd_ready;
    assign ch6_wr_valid  = wr_valid[6];
    assign ch6_wr_data   = wr_data[6];
    assign ch6_wr_last   = wr_last[6];
    assign wr_ready[6]   = ch6_wr_ready;
    assign rd_valid[6]   = ch6_rd_valid;
    assign rd_data[6]    = ch6_rd_data;
    assign rd_tag[6]     = ch6_rd_tag;
    assign ch6_rd_ready  = rd_ready[6];

    assign ch7_cmd_valid = cmd_valid[7];
    assign ch7_cmd_data  = cmd_data[7];
    assign cmd_ready[7]  = ch7_cmd_ready;
    assign ch7_wr_valid  = wr_valid[7];
    assign ch7_wr_data   = wr_data[7];
    assign ch7_wr_last   = wr_last[7];
    assign wr_ready[7]   = ch7_wr_ready;
    assign rd_valid[7]   = ch7_rd_valid;
    assign rd_data[7]    = ch7_rd_data;
    assign rd_tag[7]     = ch7_rd_tag;
    assign ch7_rd_ready  = rd_ready[7];

    assign ch8_cmd_valid = cmd_valid[8];
    assign ch8_cmd_data  = cmd_data[8];
    assign cmd_ready[8]  = ch8_cmd_ready;
    assign ch8_wr_valid  = wr_valid[8];
    assign ch8_wr_data   = wr_data[8];
    assign ch8_wr_last   = wr_last[8];
    assign wr_ready[8]   = ch8_wr_ready;
    assign rd_valid[8]   = ch8_rd_valid;
    assign rd_data[8]    = ch8_rd_data;
    assign rd_tag[8]     = ch8_rd_tag;
    assign ch8_rd_ready  = rd_ready[8];

    assign ch9_cmd_valid = cmd_valid[9];
    assign ch9_cmd_data  = cmd_data[9];
    assign cmd_ready[9]  = ch9_cmd_ready;
    assign ch9_wr_valid  = wr_valid[9];
    assign ch9_wr_data   = wr_data[9];
    assign ch9_wr_last   = wr_last[9];
    assign wr_ready[9]   = ch9_wr_ready;
    assign rd_valid[9]   = ch9_rd_valid;
    assign rd_data[9]    = ch9_rd_data;
    assign rd_tag[9]     = ch9_rd_tag;
    assign ch9_rd_ready  = rd_ready[9];

    assign ch10_cmd_valid = cmd_valid[10];
    assign ch10_cmd_data  = cmd_data[10];
    assign cmd_ready[10]  = ch10_cmd_ready;
    assign ch10_wr_valid  = wr_valid[10];
    assign ch10_wr_data   = wr_data[10];
    assign ch10_wr_last   = wr_last[10];
    assign wr_ready[10]   = ch10_wr_ready;
    assign rd_valid[10]   = ch10_rd_valid;
    assign rd_data[10]    = ch10_rd_data;
    assign rd_tag[10]     = ch10_rd_tag;
    assign ch10_rd_ready  = rd_ready[10];

    assign ch11_cmd_valid = cmd_valid[11];
    assign ch11_cmd_data  = cmd_data[11];
    assign cmd_ready[11]  = ch11_cmd_ready;
    assign ch11_wr_valid  = wr_valid[11];
    assign ch11_wr_data   = wr_data[11];
    assign ch11_wr_last   = wr_last[11];
    assign wr_ready[11]   = ch11_wr_ready;
    assign rd_valid[11]   = ch11_rd_valid;
    assign rd_data[11]    = ch11_rd_data;
    assign rd_tag[11]     = ch11_rd_tag;
    assign ch11_rd_ready  = rd_ready[11];
endmodule
