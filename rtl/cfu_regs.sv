// ============================================================================
// cfu_regs.sv : register port, configuration and status
// ============================================================================

module cfu_regs #(
    parameter int QUEUE_DEPTH = 6
) (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // register port
    input  logic        reg_req,
    input  logic        reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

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
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [5:0]  INDEX_ID            = 6'h00;
    localparam logic [5:0]  INDEX_INFO          = 6'h01;
    localparam logic [5:0]  INDEX_SCRATCH       = 6'h02;
    localparam logic [5:0]  INDEX_CREDIT_WAIT   = 6'h03;
    localparam logic [5:0]  INDEX_CORE_STATUS   = 6'h04;
    localparam logic [5:0]  INDEX_FLITS_OUT     = 6'h0A;

    localparam logic [31:0] ID_VALUE            = 32'h4346_5501;
    localparam logic [31:0] INFO_VALUE          = {8'd0, 8'd64, 8'd32, 4'd0, 4'(QUEUE_DEPTH)};
    localparam logic [7:0]  CREDIT_WAIT_DEFAULT = 8'h10;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------
    logic        request;
    logic        access_write;
    logic [5:0]  access_index;
    logic [31:0] access_wdata;
    logic        capture_clk;

    // The port register has no reset, so that a request raised at the reset
    // release is seen at the first edge out of reset.
    always_ff @(posedge reg_clk) begin
        request <= reg_req;
    end

    cfu_clock_gate u_capture_gate (
        .clk       (reg_clk),
        .enable    (reg_req),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        access_write <= reg_write;
        access_index <= reg_addr[7:2];
        access_wdata <= reg_wdata;
    end

    // ------------------------------------------------------------------------
    // Core side and its crossings
    // ------------------------------------------------------------------------
    logic        config_toggle;
    logic [7:0]  config_data;
    logic        config_seen;
    logic        config_seen_synced;
    logic        reload_request;
    logic        reload_request_synced;
    logic        status_request;
    logic [2:0]  status_select;
    logic        status_ack;
    logic        status_ack_synced;
    logic [15:0] status_data;
    logic        core_reset_active;
    logic        core_reset_synced;

    cfu_regs_core #(
        .CREDIT_WAIT_DEFAULT (CREDIT_WAIT_DEFAULT)
    ) u_core (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .config_toggle     (config_toggle),
        .config_data       (config_data),
        .config_seen       (config_seen),
        .reload_request    (reload_request),
        .status_request    (status_request),
        .status_select     (status_select),
        .status_ack        (status_ack),
        .status_data       (status_data),
        .core_reset_active (core_reset_active),
        .core_running      (core_running),
        .credit_wait       (credit_wait),
        .drop_format_count (drop_format_count),
        .drop_credit_count (drop_credit_count),
        .drop_short_count  (drop_short_count),
        .drop_orphan       (drop_orphan),
        .flit_in           (flit_in),
        .flit_out          (flit_out)
    );

    cfu_sync u_core_reset_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_reset_active),
        .q     (core_reset_synced)
    );

    cfu_sync u_status_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (status_ack),
        .q     (status_ack_synced)
    );

    cfu_sync u_config_seen_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (config_seen),
        .q     (config_seen_synced)
    );

    cfu_sync u_reload_request_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (reload_request),
        .q     (reload_request_synced)
    );

    // ------------------------------------------------------------------------
    // Access control
    // ------------------------------------------------------------------------
    logic core_register;
    logic status_access;
    logic start;
    logic local_done;
    logic status_start;
    logic status_done;
    logic rdata_load;

    // A core register is read through the core, unless the core is in reset.
    assign core_register = (access_index >= INDEX_CORE_STATUS) && (access_index <= INDEX_FLITS_OUT);
    assign status_access = core_register && !access_write && !core_reset_synced;
    assign start         = request && !reg_ack && !status_request;
    assign local_done    = start && !status_access;
    assign status_start  = start && status_access && !status_ack_synced;
    assign status_done   = status_request && (status_ack_synced || core_reset_synced);
    assign rdata_load    = local_done || status_done;

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_ack        <= 1'b0;
            status_request <= 1'b0;
        end else begin
            if (rdata_load) begin
                reg_ack <= 1'b1;
            end else if (!request) begin
                reg_ack <= 1'b0;
            end
            if (status_start) begin
                status_request <= 1'b1;
            end else if (status_done) begin
                status_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge reg_clk) begin
        if (status_start) begin
            status_select <= 3'(access_index - INDEX_CORE_STATUS);
        end
    end

    // ------------------------------------------------------------------------
    // Register-domain registers
    // ------------------------------------------------------------------------
    logic [31:0] scratch;
    logic        scratch_write;
    logic        scratch_enable;
    logic        scratch_clk;
    logic [7:0]  credit_wait_register;
    logic        credit_wait_write;

    assign scratch_write     = local_done && access_write && (access_index == INDEX_SCRATCH);
    assign credit_wait_write = local_done && access_write && (access_index == INDEX_CREDIT_WAIT);

    // The gate enable includes the reset, so the bank takes its reset value
    // through the gate.
    assign scratch_enable = scratch_write || !reg_rst_n;

    cfu_clock_gate u_scratch_gate (
        .clk       (reg_clk),
        .enable    (scratch_enable),
        .scan_en   (scan_en),
        .gated_clk (scratch_clk)
    );

    always_ff @(posedge scratch_clk) begin
        if (!reg_rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= access_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration send
    // ------------------------------------------------------------------------
    logic config_pending;
    logic config_send;
    logic reload_seen;
    logic reload_rise;

    // A new value is sent only once the core has echoed the last toggle, so
    // config_data holds still while the core may sample it.
    assign reload_rise = reload_request_synced && !reload_seen;
    assign config_send = config_pending && (config_toggle == config_seen_synced);

    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            credit_wait_register <= CREDIT_WAIT_DEFAULT;
            config_pending       <= 1'b1;
            config_toggle        <= 1'b0;
            config_data          <= CREDIT_WAIT_DEFAULT;
            reload_seen          <= 1'b0;
        end else begin
            if (credit_wait_write) begin
                credit_wait_register <= access_wdata[7:0];
            end
            if (credit_wait_write || reload_rise) begin
                config_pending <= 1'b1;
            end else if (config_send) begin
                config_pending <= 1'b0;
            end
            if (config_send) begin
                config_toggle <= !config_toggle;
                config_data   <= credit_wait_register;
            end
            reload_seen <= reload_request_synced;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [31:0] read_value;
    logic        rdata_clk;

    always_comb begin
        read_value = 32'd0;
        if (status_request) begin
            if (status_ack_synced) begin
                read_value = {16'd0, status_data};
            end
        end else if (!access_write) begin
            case (access_index)
                INDEX_ID:          read_value = ID_VALUE;
                INDEX_INFO:        read_value = INFO_VALUE;
                INDEX_SCRATCH:     read_value = scratch;
                INDEX_CREDIT_WAIT: read_value = {24'd0, credit_wait_register};
                default:           read_value = 32'd0;
            endcase
        end
    end

    cfu_clock_gate u_rdata_gate (
        .clk       (reg_clk),
        .enable    (rdata_load),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        reg_rdata <= read_value;
    end

endmodule
