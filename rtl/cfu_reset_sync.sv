// ============================================================================
// cfu_reset_sync.sv : reset release synchronizer
// ============================================================================

module cfu_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic       clear_n;
    logic [1:0] stages;

    // Scan mode forces the clear off and the output high, so shift never resets.
    assign clear_n = rst_in_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    assign rst_out_n = stages[1] | scan_mode;

endmodule
