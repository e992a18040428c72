// ============================================================================
// cfu_regs_core.sv : core side of the register block
// ============================================================================

module cfu_regs_core #(
    parameter logic [7:0] CREDIT_WAIT_DEFAULT = 8'h10
) (
    input  logic        clk,
    input  logic        rst_n,

    // configuration from the register clock
    input  logic        config_toggle,
    input  logic [7:0]  config_data,
    output logic        config_seen,
    output logic        reload_request,

    // status read from the register clock
    input  logic        status_request,
    input  logic [2:0]  status_select,
    output logic        status_ack,
    output logic [15:0] status_data,
    output logic        core_reset_active,

    // core configuration and events
    output logic        core_running,
    output logic [7:0]  credit_wait,
    input  logic [2:0]  drop_format_count,
    input  logic [2:0]  drop_credit_count,
    input  logic [2:0]  drop_short_count,
    input  logic        drop_orphan,
    input  logic        flit_in,
    input  logic        flit_out
);

    // ------------------------------------------------------------------------
    // Reset indication
    // ------------------------------------------------------------------------

    // High in reset, so that the register side's synchronizer, which clears
    // to 0, reads a running core until it has sampled this flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_reset_active <= 1'b1;
        end else begin
            core_reset_active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration load
    // ------------------------------------------------------------------------
    logic       config_toggle_synced;
    logic [2:0] settle;
    logic       config_adopt;
    logic       config_load;

    cfu_sync u_config_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_toggle),
        .q     (config_toggle_synced)
    );

    // After a reset the toggle is adopted without a load and a reload is
    // requested. A toggle left from before the reset could otherwise load
    // config_data while the register side is changing it.
    assign config_adopt = settle[1] && !settle[2];
    assign config_load  = settle[2] && (config_toggle_synced != config_seen);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle         <= 3'b000;
            config_seen    <= 1'b0;
            core_running   <= 1'b0;
            reload_request <= 1'b0;
            credit_wait    <= CREDIT_WAIT_DEFAULT;
        end else begin
            settle <= {settle[1:0], 1'b1};
            if (config_adopt || config_load) begin
                config_seen <= config_toggle_synced;
            end
            if (config_load) begin
                credit_wait  <= config_data;
                core_running <= 1'b1;
            end
            reload_request <= settle[1] && !core_running && !config_load;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    localparam int                  COUNTERS   = 6;
    localparam logic [COUNTERS-1:0] SATURATING = 6'b00_1111;

    logic [2:0]                 drop_format_step;
    logic [2:0]                 drop_credit_step;
    logic [2:0]                 drop_short_step;
    logic                       drop_orphan_step;
    logic                       flit_in_step;
    logic                       flit_out_step;
    logic [COUNTERS-1:0][2:0]   step;
    logic [COUNTERS-1:0][15:0]  count;

    // event registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_format_step <= 3'd0;
            drop_credit_step <= 3'd0;
            drop_short_step  <= 3'd0;
            drop_orphan_step <= 1'b0;
            flit_in_step     <= 1'b0;
            flit_out_step    <= 1'b0;
        end else begin
            drop_format_step <= drop_format_count;
            drop_credit_step <= drop_credit_count;
            drop_short_step  <= drop_short_count;
            drop_orphan_step <= drop_orphan;
            flit_in_step     <= flit_in;
            flit_out_step    <= flit_out;
        end
    end

    assign step[0] = drop_format_step;
    assign step[1] = drop_credit_step;
    assign step[2] = drop_short_step;
    assign step[3] = {2'b00, drop_orphan_step};
    assign step[4] = {2'b00, flit_in_step};
    assign step[5] = {2'b00, flit_out_step};

    for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
        logic [16:0] sum;

        assign sum = {1'b0, count[i]} + {14'd0, step[i]};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count[i] <= 16'd0;
            end else if (SATURATING[i] && sum[16]) begin
                count[i] <= 16'hFFFF;
            end else begin
                count[i] <= sum[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status capture
    // ------------------------------------------------------------------------
    logic        status_request_synced;
    logic        status_capture;
    logic [15:0] status_value;

    cfu_sync u_status_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_request),
        .q     (status_request_synced)
    );

    assign status_capture = status_request_synced && !status_ack;

    always_comb begin
        case (status_select)
            3'd0:    status_value = {15'd0, core_running};
            3'd1:    status_value = count[0];
            3'd2:    status_value = count[1];
            3'd3:    status_value = count[2];
            3'd4:    status_value = count[3];
            3'd5:    status_value = count[4];
            3'd6:    status_value = count[5];
            default: status_value = 16'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_synced;
        end
    end

    always_ff @(posedge clk) begin
        if (status_capture) begin
            status_data <= status_value;
        end
    end

endmodule
