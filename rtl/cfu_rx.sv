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

    assign accept = d2d_rx_valid & d2d_rx_ready;

    // ready, valid and beat count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            d2d_rx_ready <= 1'b0;
            beat_valid   <= 1'b0;
            beat_count   <= 3'd0;
        end else begin
            d2d_rx_ready <= rx_enable;
            beat_valid   <= accept;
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
