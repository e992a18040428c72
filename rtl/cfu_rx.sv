// ============================================================================
// cfu_rx.sv : inbound beat register and beat count
// ============================================================================

module cfu_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         rx_enable,

    // D2D inbound
    input  logic         d2d_rx_valid,
    output logic         d2d_rx_ready,
    input  logic [255:0] d2d_rx_data,

    // received beat
    output logic         beat_valid,
    output logic [2:0]   beat_index,
    output logic [255:0] beat_data
);

    logic       accept;
    logic [2:0] beat_count;
    logic       data_clk;
    logic       enable_retimed;

    assign accept = d2d_rx_valid & d2d_rx_ready;

    // rx_enable comes from the east edge and is registered once more on its
    // way, so that the flop driving d2d_rx_ready can sit next to its pin.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_retimed <= 1'b0;
            d2d_rx_ready   <= 1'b0;
            beat_valid     <= 1'b0;
            beat_count     <= 3'd0;
        end else begin
            enable_retimed <= rx_enable;
            d2d_rx_ready   <= enable_retimed;
            beat_valid     <= accept;
            if (accept) begin
                beat_count <= beat_count + 3'd1;
            end
        end
    end

    // Loaded every cycle, and read only with beat_valid.
    always_ff @(posedge clk) begin
        beat_index <= beat_count;
    end

    // beat register
    cfu_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        beat_data <= d2d_rx_data;
    end

endmodule
