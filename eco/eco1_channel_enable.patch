# ==============================================================================
# eco1_channel_enable.patch : channel enable, RTL change of ECO 1
# ==============================================================================

diff -ruN a/rtl/cfu.sv b/rtl/cfu.sv
--- a/rtl/cfu.sv
+++ b/rtl/cfu.sv
@@ -247,12 +247,14 @@
     // core configuration and status
     logic                       core_running;
     logic [7:0]                 credit_wait;
+    logic [CHANNELS-1:0]        channel_enable;
     logic [CHANNELS-1:0][2:0]   line_credit_return;
     logic [CHANNELS-1:0][2:0]   cmd_credit_return;
     logic [2:0]                 drop_format_count;
     logic [2:0]                 drop_credit_count;
     logic [2:0]                 drop_short_count;
     logic                       drop_orphan;
+    logic [2:0]                 drop_disabled_count;
     logic                       flit_in;
     logic                       flit_out;
 
@@ -260,27 +262,29 @@
     cfu_inbound #(
         .QUEUE_DEPTH (QUEUE_DEPTH)
     ) u_inbound (
-        .clk                (core_clk),
-        .rst_n              (core_rst_n),
-        .scan_en            (scan_en),
-        .rx_enable          (core_running),
-        .d2d_rx_valid       (d2d_rx_valid),
-        .d2d_rx_ready       (d2d_rx_ready),
-        .d2d_rx_data        (d2d_rx_data),
-        .cmd_valid          (cmd_valid),
-        .cmd_ready          (cmd_ready),
-        .cmd_data           (cmd_data),
-        .wr_valid           (wr_valid),
-        .wr_ready           (wr_ready),
-        .wr_data            (wr_data),
-        .wr_last            (wr_last),
-        .line_credit_return (line_credit_return),
-        .cmd_credit_return  (cmd_credit_return),
-        .drop_format_count  (drop_format_count),
-        .drop_credit_count  (drop_credit_count),
-        .drop_short_count   (drop_short_count),
-        .drop_orphan        (drop_orphan),
-        .flit_in            (flit_in)
+        .clk                 (core_clk),
+        .rst_n               (core_rst_n),
+        .scan_en             (scan_en),
+        .rx_enable           (core_running),
+        .channel_enable      (channel_enable),
+        .d2d_rx_valid        (d2d_rx_valid),
+        .d2d_rx_ready        (d2d_rx_ready),
+        .d2d_rx_data         (d2d_rx_data),
+        .cmd_valid           (cmd_valid),
+        .cmd_ready           (cmd_ready),
+        .cmd_data            (cmd_data),
+        .wr_valid            (wr_valid),
+        .wr_ready            (wr_ready),
+        .wr_data             (wr_data),
+        .wr_last             (wr_last),
+        .line_credit_return  (line_credit_return),
+        .cmd_credit_return   (cmd_credit_return),
+        .drop_format_count   (drop_format_count),
+        .drop_credit_count   (drop_credit_count),
+        .drop_short_count    (drop_short_count),
+        .drop_orphan         (drop_orphan),
+        .drop_disabled_count (drop_disabled_count),
+        .flit_in             (flit_in)
     );
 
     // outbound path
@@ -289,6 +293,7 @@
         .rst_n              (core_rst_n),
         .scan_en            (scan_en),
         .credit_wait        (credit_wait),
+        .channel_enable     (channel_enable),
         .line_credit_return (line_credit_return),
         .cmd_credit_return  (cmd_credit_return),
         .rd_valid           (rd_valid),
@@ -305,25 +310,27 @@
     cfu_regs #(
         .QUEUE_DEPTH (QUEUE_DEPTH)
     ) u_regs (
-        .reg_clk           (reg_clk),
-        .reg_rst_n         (reg_rst_n),
-        .core_clk          (core_clk),
-        .core_rst_n        (core_rst_n),
-        .scan_en           (scan_en),
-        .reg_req           (reg_req),
-        .reg_write         (reg_write),
-        .reg_addr          (reg_addr),
-        .reg_wdata         (reg_wdata),
-        .reg_ack           (reg_ack),
-        .reg_rdata         (reg_rdata),
-        .core_running      (core_running),
-        .credit_wait       (credit_wait),
-        .drop_format_count (drop_format_count),
-        .drop_credit_count (drop_credit_count),
-        .drop_short_count  (drop_short_count),
-        .drop_orphan       (drop_orphan),
-        .flit_in           (flit_in),
-        .flit_out          (flit_out)
+        .reg_clk             (reg_clk),
+        .reg_rst_n           (reg_rst_n),
+        .core_clk            (core_clk),
+        .core_rst_n          (core_rst_n),
+        .scan_en             (scan_en),
+        .reg_req             (reg_req),
+        .reg_write           (reg_write),
+        .reg_addr            (reg_addr),
+        .reg_wdata           (reg_wdata),
+        .reg_ack             (reg_ack),
+        .reg_rdata           (reg_rdata),
+        .core_running        (core_running),
+        .credit_wait         (credit_wait),
+        .channel_enable      (channel_enable),
+        .drop_format_count   (drop_format_count),
+        .drop_credit_count   (drop_credit_count),
+        .drop_short_count    (drop_short_count),
+        .drop_orphan         (drop_orphan),
+        .drop_disabled_count (drop_disabled_count),
+        .flit_in             (flit_in),
+        .flit_out            (flit_out)
     );
 
     // scan chains are stitched in the layout
diff -ruN a/rtl/cfu_flit_decoder.sv b/rtl/cfu_flit_decoder.sv
--- a/rtl/cfu_flit_decoder.sv
+++ b/rtl/cfu_flit_decoder.sv
@@ -8,6 +8,7 @@
     input  logic                clk,
     input  logic                rst_n,
     input  logic                scan_en,
+    input  logic [11:0]         channel_enable,
 
     // received beat
     input  logic                beat_valid,
@@ -19,7 +20,7 @@
     input  logic [11:0]         line_done,
 
     // decoded slot
-    output logic [3:0]          req_accept,
+    output logic [3:0]          req_forward,
     output logic [3:0][3:0]     req_channel,
     output logic                fill_valid,
     output logic [3:0]          fill_channel,
@@ -32,6 +33,7 @@
     output logic [2:0]          drop_credit_count,
     output logic [2:0]          drop_short_count,
     output logic                drop_orphan,
+    output logic [2:0]          drop_disabled_count,
     output logic                flit_in
 );
 
@@ -42,6 +44,20 @@
     localparam int LINE_WIDTH = $clog2(LINES + 1);
 
     // ------------------------------------------------------------------------
+    // Channel enables
+    // ------------------------------------------------------------------------
+    // The core's copy is at the east edge, so the decoder keeps its own.
+    logic [CHANNELS-1:0] local_enable;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            local_enable <= '0;
+        end else begin
+            local_enable <= channel_enable;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Slot kind
     // ------------------------------------------------------------------------
     logic [7:1] slot_map;
@@ -250,6 +266,8 @@
     // needs two of the seven data slots. Both credit counts are thermometers
     // here, so a shift by one is one gate a bit, x[k+1] | (x[k] & !take), and
     // the takes of the four positions follow each other in request order.
+    // A disabled channel takes no credit, so its counts stay full and its
+    // requests pass the credit check.
     logic [CHANNELS-1:0][QUEUE_DEPTH-1:0] cmd_free_next;
     logic [CHANNELS-1:0][6:0]             line_flags_next;
     logic [CHANNELS-1:0][2:0]             line_take;
@@ -265,7 +283,7 @@
             line_take[c]       = '0;
 
             for (int i = 0; i < POSITIONS; i++) begin
-                cmd_taken          = accept[i] & target[i][c];
+                cmd_taken          = accept[i] & target[i][c] & local_enable[c];
                 line_used          = cmd_taken & write[i];
                 cmd_free_next[c]   = {1'b0, cmd_free_next[c][QUEUE_DEPTH-1:1]} | (cmd_free_next[c] & ~{QUEUE_DEPTH{cmd_taken}});
                 line_flags_next[c] = {1'b0, line_flags_next[c][6:1]} | (line_flags_next[c] & ~{7{line_used}});
@@ -306,6 +324,7 @@
     // ------------------------------------------------------------------------
     // The q-th accepted write of the previous slot owns indices
     // claim_next + 2q (first half) and claim_next + 2q + 1 (second half).
+    logic [POSITIONS-1:0] req_accept;
     logic [POSITIONS-1:0] pending_write;
     logic [2:0][3:0]      pair_channel;
 
@@ -382,6 +401,21 @@
         end
     end
 
+    // owner of the slot and its enable
+    logic [3:0] fill_owner;
+    logic       owner_enabled;
+
+    assign fill_owner = claim_forward ? pair_channel[0] : stored_channel;
+
+    always_comb begin
+        owner_enabled = 1'b0;
+        for (int c = 0; c < CHANNELS; c++) begin
+            if (fill_owner == 4'(c)) begin
+                owner_enabled = local_enable[c];
+            end
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Window update
     // ------------------------------------------------------------------------
@@ -439,7 +473,7 @@
             req_format_bad  <= format_bad;
             req_credit_fail <= credit_fail;
             req_short       <= short_write;
-            fill_valid      <= data_beat & claim_hit;
+            fill_valid      <= data_beat & claim_hit & owner_enabled;
             drop_orphan     <= data_beat & !claim_hit;
             flit_in         <= beat_valid & header;
         end
@@ -448,20 +482,41 @@
     // Fields below are read only with their valid bits.
     always_ff @(posedge clk) begin
         req_channel  <= channel;
-        fill_channel <= claim_forward ? pair_channel[0] : stored_channel;
+        fill_channel <= fill_owner;
         fill_half    <= !claim_forward & stored_half;
     end
 
+    // An accepted request for a disabled channel is dropped here, after the
+    // register, and its write's data slots stay claimed but are not filled.
+    // The claims are therefore those of an enabled channel, and the enables
+    // stay off the acceptance loop.
+    logic [POSITIONS-1:0] req_enabled;
+
+    always_comb begin
+        req_enabled = '0;
+        for (int i = 0; i < POSITIONS; i++) begin
+            for (int c = 0; c < CHANNELS; c++) begin
+                if (req_channel[i] == 4'(c)) begin
+                    req_enabled[i] = local_enable[c];
+                end
+            end
+        end
+    end
+
+    assign req_forward = req_accept & req_enabled;
+
     // counts of the registered drops
     always_comb begin
-        drop_format_count = 3'd0;
-        drop_credit_count = 3'd0;
-        drop_short_count  = 3'd0;
-        short_return      = '0;
+        drop_format_count   = 3'd0;
+        drop_credit_count   = 3'd0;
+        drop_short_count    = 3'd0;
+        drop_disabled_count = 3'd0;
+        short_return        = '0;
         for (int i = 0; i < POSITIONS; i++) begin
-            drop_format_count = drop_format_count + 3'(req_format_bad[i]);
-            drop_credit_count = drop_credit_count + 3'(req_credit_fail[i]);
-            drop_short_count  = drop_short_count + 3'(req_short[i]);
+            drop_format_count   = drop_format_count + 3'(req_format_bad[i]);
+            drop_credit_count   = drop_credit_count + 3'(req_credit_fail[i]);
+            drop_short_count    = drop_short_count + 3'(req_short[i]);
+            drop_disabled_count = drop_disabled_count + 3'({req_accept[i] & !req_enabled[i]});
             for (int c = 0; c < CHANNELS; c++) begin
                 short_return[c] = short_return[c] + 3'({req_short[i] & (req_channel[i] == 4'(c))});
             end
diff -ruN a/rtl/cfu_inbound.sv b/rtl/cfu_inbound.sv
--- a/rtl/cfu_inbound.sv
+++ b/rtl/cfu_inbound.sv
@@ -9,6 +9,7 @@
     input  logic                rst_n,
     input  logic                scan_en,
     input  logic                rx_enable,
+    input  logic [11:0]         channel_enable,
 
     // D2D inbound
     input  logic                d2d_rx_valid,
@@ -35,6 +36,7 @@
     output logic [2:0]          drop_credit_count,
     output logic [2:0]          drop_short_count,
     output logic                drop_orphan,
+    output logic [2:0]          drop_disabled_count,
     output logic                flit_in
 );
 
@@ -65,7 +67,7 @@
     // ------------------------------------------------------------------------
     logic [CHANNELS-1:0]      cmd_done;
     logic [CHANNELS-1:0]      line_done;
-    logic [3:0]               req_accept;
+    logic [3:0]               req_forward;
     logic [3:0][3:0]          req_channel;
     logic                     fill_valid;
     logic [3:0]               fill_channel;
@@ -76,26 +78,28 @@
     cfu_flit_decoder #(
         .QUEUE_DEPTH (QUEUE_DEPTH)
     ) u_flit_decoder (
-        .clk               (clk),
-        .rst_n             (rst_n),
-        .scan_en           (scan_en),
-        .beat_valid        (beat_valid),
-        .beat_index        (beat_index),
-        .beat_data         (beat_data),
-        .cmd_done          (cmd_done),
-        .line_done         (line_done),
-        .req_accept        (req_accept),
-        .req_channel       (req_channel),
-        .fill_valid        (fill_valid),
-        .fill_channel      (fill_channel),
-        .fill_half         (fill_half),
-        .slot_data         (slot_data),
-        .short_return      (short_return),
-        .drop_format_count (drop_format_count),
-        .drop_credit_count (drop_credit_count),
-        .drop_short_count  (drop_short_count),
-        .drop_orphan       (drop_orphan),
-        .flit_in           (flit_in)
+        .clk                 (clk),
+        .rst_n               (rst_n),
+        .scan_en             (scan_en),
+        .channel_enable      (channel_enable),
+        .beat_valid          (beat_valid),
+        .beat_index          (beat_index),
+        .beat_data           (beat_data),
+        .cmd_done            (cmd_done),
+        .line_done           (line_done),
+        .req_forward         (req_forward),
+        .req_channel         (req_channel),
+        .fill_valid          (fill_valid),
+        .fill_channel        (fill_channel),
+        .fill_half           (fill_half),
+        .slot_data           (slot_data),
+        .short_return        (short_return),
+        .drop_format_count   (drop_format_count),
+        .drop_credit_count   (drop_credit_count),
+        .drop_short_count    (drop_short_count),
+        .drop_orphan         (drop_orphan),
+        .drop_disabled_count (drop_disabled_count),
+        .flit_in             (flit_in)
     );
 
     // ------------------------------------------------------------------------
@@ -116,7 +120,7 @@
         .clk                 (clk),
         .rst_n               (rst_n),
         .scan_en             (scan_en),
-        .in_req_accept       (req_accept),
+        .in_req_accept       (req_forward),
         .in_req_channel      (req_channel),
         .in_fill_valid       (fill_valid),
         .in_fill_channel     (fill_channel),
diff -ruN a/rtl/cfu_outbound.sv b/rtl/cfu_outbound.sv
--- a/rtl/cfu_outbound.sv
+++ b/rtl/cfu_outbound.sv
@@ -9,6 +9,7 @@
 
     // configuration and credit returns
     input  logic [7:0]          credit_wait,
+    input  logic [11:0]         channel_enable,
     input  logic [11:0][2:0]    line_credit_return,
     input  logic [11:0][2:0]    cmd_credit_return,
 
@@ -42,6 +43,7 @@
             .clk            (clk),
             .rst_n          (rst_n),
             .scan_en        (scan_en),
+            .channel_enable (channel_enable[c]),
             .rd_valid       (rd_valid[c]),
             .rd_ready       (rd_ready[c]),
             .rd_data        (rd_data[c]),
diff -ruN a/rtl/cfu_rd_port.sv b/rtl/cfu_rd_port.sv
--- a/rtl/cfu_rd_port.sv
+++ b/rtl/cfu_rd_port.sv
@@ -6,6 +6,7 @@
     input  logic              clk,
     input  logic              rst_n,
     input  logic              scan_en,
+    input  logic              channel_enable,
 
     // channel read port
     input  logic              rd_valid,
@@ -30,6 +31,7 @@
     logic       head_beat_high;
     logic [1:0] head_beat;
     logic [1:0] head_beat_next;
+    logic       port_enable;
 
     assign push       = rd_valid & ready_accept;
     assign head_valid = |head_request;
@@ -80,6 +82,9 @@
     // rd_ready has a twin, ready_accept, that gates the push. rd_ready then
     // drives only its pin, and the push and the entry gates are not placed
     // out by the pin with a round trip from the state flip-flops.
+    //
+    // A disabled port holds both at 0, so nothing on its pins reaches a
+    // flip-flop or the crossbar, and its controller may drive any value.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             write_index    <= 1'b0;
@@ -89,6 +94,7 @@
             second_valid   <= 1'b0;
             rd_ready       <= 1'b0;
             ready_accept   <= 1'b0;
+            port_enable    <= 1'b0;
         end else begin
             write_index    <= write_index ^ push;
             read_index     <= head_beat_next[0];
@@ -97,8 +103,9 @@
                 head_request[k] <= (head_beat_next == 2'(k)) & (push | head_left);
             end
             second_valid <= push ? head_left : second_left;
-            rd_ready     <= push ? ~head_left : ~second_left;
-            ready_accept <= push ? ~head_left : ~second_left;
+            rd_ready     <= push ? (port_enable & ~head_left) : (port_enable & ~second_left);
+            ready_accept <= push ? (port_enable & ~head_left) : (port_enable & ~second_left);
+            port_enable  <= channel_enable;
         end
     end
 
diff -ruN a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -24,10 +24,12 @@
     // core configuration and events
     output logic        core_running,
     output logic [7:0]  credit_wait,
+    output logic [11:0] channel_enable,
     input  logic [2:0]  drop_format_count,
     input  logic [2:0]  drop_credit_count,
     input  logic [2:0]  drop_short_count,
     input  logic        drop_orphan,
+    input  logic [2:0]  drop_disabled_count,
     input  logic        flit_in,
     input  logic        flit_out
 );
@@ -35,16 +37,19 @@
     // ------------------------------------------------------------------------
     // Register map
     // ------------------------------------------------------------------------
-    localparam logic [5:0]  INDEX_ID            = 6'h00;
-    localparam logic [5:0]  INDEX_INFO          = 6'h01;
-    localparam logic [5:0]  INDEX_SCRATCH       = 6'h02;
-    localparam logic [5:0]  INDEX_CREDIT_WAIT   = 6'h03;
-    localparam logic [5:0]  INDEX_CORE_STATUS   = 6'h04;
-    localparam logic [5:0]  INDEX_FLITS_OUT     = 6'h0A;
-
-    localparam logic [31:0] ID_VALUE            = 32'h4346_5501;
-    localparam logic [31:0] INFO_VALUE          = {8'd0, 8'd64, 8'd32, 4'd0, 4'(QUEUE_DEPTH)};
-    localparam logic [7:0]  CREDIT_WAIT_DEFAULT = 8'h10;
+    localparam logic [5:0]  INDEX_ID             = 6'h00;
+    localparam logic [5:0]  INDEX_INFO           = 6'h01;
+    localparam logic [5:0]  INDEX_SCRATCH        = 6'h02;
+    localparam logic [5:0]  INDEX_CREDIT_WAIT    = 6'h03;
+    localparam logic [5:0]  INDEX_CORE_STATUS    = 6'h04;
+    localparam logic [5:0]  INDEX_FLITS_OUT      = 6'h0A;
+    localparam logic [5:0]  INDEX_CHANNEL_ENABLE = 6'h0B;
+    localparam logic [5:0]  INDEX_DROP_DISABLED  = 6'h0C;
+
+    localparam logic [31:0] ID_VALUE             = 32'h4346_5502;
+    localparam logic [31:0] INFO_VALUE           = {8'd0, 8'd64, 8'd32, 4'd0, 4'(QUEUE_DEPTH)};
+    localparam logic [7:0]  CREDIT_WAIT_DEFAULT  = 8'h10;
+    localparam logic [11:0] CHANNEL_ALL          = 12'hFFF;
 
     // ------------------------------------------------------------------------
     // Request capture
@@ -78,7 +83,7 @@
     // Core side and its crossings
     // ------------------------------------------------------------------------
     logic        config_toggle;
-    logic [7:0]  config_data;
+    logic [19:0] config_data;
     logic        config_seen;
     logic        config_seen_synced;
     logic        reload_request;
@@ -94,25 +99,27 @@
     cfu_regs_core #(
         .CREDIT_WAIT_DEFAULT (CREDIT_WAIT_DEFAULT)
     ) u_core (
-        .clk               (core_clk),
-        .rst_n             (core_rst_n),
-        .config_toggle     (config_toggle),
-        .config_data       (config_data),
-        .config_seen       (config_seen),
-        .reload_request    (reload_request),
-        .status_request    (status_request),
-        .status_select     (status_select),
-        .status_ack        (status_ack),
-        .status_data       (status_data),
-        .core_reset_active (core_reset_active),
-        .core_running      (core_running),
-        .credit_wait       (credit_wait),
-        .drop_format_count (drop_format_count),
-        .drop_credit_count (drop_credit_count),
-        .drop_short_count  (drop_short_count),
-        .drop_orphan       (drop_orphan),
-        .flit_in           (flit_in),
-        .flit_out          (flit_out)
+        .clk                 (core_clk),
+        .rst_n               (core_rst_n),
+        .config_toggle       (config_toggle),
+        .config_data         (config_data),
+        .config_seen         (config_seen),
+        .reload_request      (reload_request),
+        .status_request      (status_request),
+        .status_select       (status_select),
+        .status_ack          (status_ack),
+        .status_data         (status_data),
+        .core_reset_active   (core_reset_active),
+        .core_running        (core_running),
+        .credit_wait         (credit_wait),
+        .channel_enable      (channel_enable),
+        .drop_format_count   (drop_format_count),
+        .drop_credit_count   (drop_credit_count),
+        .drop_short_count    (drop_short_count),
+        .drop_orphan         (drop_orphan),
+        .drop_disabled_count (drop_disabled_count),
+        .flit_in             (flit_in),
+        .flit_out            (flit_out)
     );
 
     cfu_sync u_core_reset_sync (
@@ -155,7 +162,7 @@
     logic rdata_load;
 
     // A core register is read through the core, unless the core is in reset.
-    assign core_register = (access_index >= INDEX_CORE_STATUS) && (access_index <= INDEX_FLITS_OUT);
+    assign core_register = ((access_index >= INDEX_CORE_STATUS) && (access_index <= INDEX_FLITS_OUT)) || (access_index == INDEX_DROP_DISABLED);
     assign status_access = core_register && !access_write && !core_reset_synced;
     assign start         = request && !reg_ack && !status_request;
     assign local_done    = start && !status_access;
@@ -181,9 +188,15 @@
         end
     end
 
+    // DROP_DISABLED takes the one select code that the older registers leave
+    // free, so that status_select keeps three bits.
     always_ff @(posedge reg_clk) begin
         if (status_start) begin
-            status_select <= 3'(access_index - INDEX_CORE_STATUS);
+            if (access_index == INDEX_DROP_DISABLED) begin
+                status_select <= 3'd7;
+            end else begin
+                status_select <= 3'(access_index - INDEX_CORE_STATUS);
+            end
         end
     end
 
@@ -196,9 +209,12 @@
     logic        scratch_clk;
     logic [7:0]  credit_wait_register;
     logic        credit_wait_write;
+    logic [11:0] channel_enable_register;
+    logic        channel_enable_write;
 
-    assign scratch_write     = local_done && access_write && (access_index == INDEX_SCRATCH);
-    assign credit_wait_write = local_done && access_write && (access_index == INDEX_CREDIT_WAIT);
+    assign scratch_write        = local_done && access_write && (access_index == INDEX_SCRATCH);
+    assign credit_wait_write    = local_done && access_write && (access_index == INDEX_CREDIT_WAIT);
+    assign channel_enable_write = local_done && access_write && (access_index == INDEX_CHANNEL_ENABLE);
 
     // The gate enable includes the reset, so the bank takes its reset value
     // through the gate.
@@ -228,21 +244,27 @@
     logic reload_rise;
 
     // A new value is sent only once the core has echoed the last toggle, so
-    // config_data holds still while the core may sample it.
+    // config_data holds still while the core may sample it. A write to
+    // CHANNEL_ENABLE sends nothing, because the core takes the enables only
+    // from the load that follows its own reset.
     assign reload_rise = reload_request_synced && !reload_seen;
     assign config_send = config_pending && (config_toggle == config_seen_synced);
 
     always_ff @(posedge reg_clk) begin
         if (!reg_rst_n) begin
-            credit_wait_register <= CREDIT_WAIT_DEFAULT;
-            config_pending       <= 1'b1;
-            config_toggle        <= 1'b0;
-            config_data          <= CREDIT_WAIT_DEFAULT;
-            reload_seen          <= 1'b0;
+            credit_wait_register    <= CREDIT_WAIT_DEFAULT;
+            channel_enable_register <= CHANNEL_ALL;
+            config_pending          <= 1'b1;
+            config_toggle           <= 1'b0;
+            config_data             <= {CHANNEL_ALL, CREDIT_WAIT_DEFAULT};
+            reload_seen             <= 1'b0;
         end else begin
             if (credit_wait_write) begin
                 credit_wait_register <= access_wdata[7:0];
             end
+            if (channel_enable_write) begin
+                channel_enable_register <= access_wdata[11:0];
+            end
             if (credit_wait_write || reload_rise) begin
                 config_pending <= 1'b1;
             end else if (config_send) begin
@@ -250,7 +272,7 @@
             end
             if (config_send) begin
                 config_toggle <= !config_toggle;
-                config_data   <= credit_wait_register;
+                config_data   <= {channel_enable_register, credit_wait_register};
             end
             reload_seen <= reload_request_synced;
         end
@@ -265,16 +287,19 @@
     always_comb begin
         read_value = 32'd0;
         if (status_request) begin
-            if (status_ack_synced) begin
+            if (status_ack_synced && (status_select == 3'd0)) begin
+                read_value = {12'd0, status_data[12:1], 7'd0, status_data[0]};
+            end else if (status_ack_synced) begin
                 read_value = {16'd0, status_data};
             end
         end else if (!access_write) begin
             case (access_index)
-                INDEX_ID:          read_value = ID_VALUE;
-                INDEX_INFO:        read_value = INFO_VALUE;
-                INDEX_SCRATCH:     read_value = scratch;
-                INDEX_CREDIT_WAIT: read_value = {24'd0, credit_wait_register};
-                default:           read_value = 32'd0;
+                INDEX_ID:             read_value = ID_VALUE;
+                INDEX_INFO:           read_value = INFO_VALUE;
+                INDEX_SCRATCH:        read_value = scratch;
+                INDEX_CREDIT_WAIT:    read_value = {24'd0, credit_wait_register};
+                INDEX_CHANNEL_ENABLE: read_value = {20'd0, channel_enable_register};
+                default:              read_value = 32'd0;
             endcase
         end
     end
diff -ruN a/rtl/cfu_regs_core.sv b/rtl/cfu_regs_core.sv
--- a/rtl/cfu_regs_core.sv
+++ b/rtl/cfu_regs_core.sv
@@ -10,7 +10,7 @@
 
     // configuration from the register clock
     input  logic        config_toggle,
-    input  logic [7:0]  config_data,
+    input  logic [19:0] config_data,
     output logic        config_seen,
     output logic        reload_request,
 
@@ -24,10 +24,12 @@
     // core configuration and events
     output logic        core_running,
     output logic [7:0]  credit_wait,
+    output logic [11:0] channel_enable,
     input  logic [2:0]  drop_format_count,
     input  logic [2:0]  drop_credit_count,
     input  logic [2:0]  drop_short_count,
     input  logic        drop_orphan,
+    input  logic [2:0]  drop_disabled_count,
     input  logic        flit_in,
     input  logic        flit_out
 );
@@ -64,6 +66,9 @@
     // After a reset the toggle is adopted without a load and a reload is
     // requested. A toggle left from before the reset could otherwise load
     // config_data while the register side is changing it.
+    //
+    // The channel enables are taken only by the load that starts the core,
+    // so that no channel changes under traffic. They stay 0 until then.
     assign config_adopt = settle[1] && !settle[2];
     assign config_load  = settle[2] && (config_toggle_synced != config_seen);
 
@@ -74,15 +79,19 @@
             core_running   <= 1'b0;
             reload_request <= 1'b0;
             credit_wait    <= CREDIT_WAIT_DEFAULT;
+            channel_enable <= 12'd0;
         end else begin
             settle <= {settle[1:0], 1'b1};
             if (config_adopt || config_load) begin
                 config_seen <= config_toggle_synced;
             end
             if (config_load) begin
-                credit_wait  <= config_data;
+                credit_wait  <= config_data[7:0];
                 core_running <= 1'b1;
             end
+            if (config_load && !core_running) begin
+                channel_enable <= config_data[19:8];
+            end
             reload_request <= settle[1] && !core_running && !config_load;
         end
     end
@@ -90,8 +99,8 @@
     // ------------------------------------------------------------------------
     // Event counters
     // ------------------------------------------------------------------------
-    localparam int                  COUNTERS   = 6;
-    localparam logic [COUNTERS-1:0] SATURATING = 6'b00_1111;
+    localparam int                  COUNTERS   = 7;
+    localparam logic [COUNTERS-1:0] SATURATING = 7'b100_1111;
 
     logic [2:0]                 drop_format_step;
     logic [2:0]                 drop_credit_step;
@@ -99,25 +108,28 @@
     logic                       drop_orphan_step;
     logic                       flit_in_step;
     logic                       flit_out_step;
+    logic [2:0]                 drop_disabled_step;
     logic [COUNTERS-1:0][2:0]   step;
     logic [COUNTERS-1:0][15:0]  count;
 
     // event registers
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            drop_format_step <= 3'd0;
-            drop_credit_step <= 3'd0;
-            drop_short_step  <= 3'd0;
-            drop_orphan_step <= 1'b0;
-            flit_in_step     <= 1'b0;
-            flit_out_step    <= 1'b0;
+            drop_format_step   <= 3'd0;
+            drop_credit_step   <= 3'd0;
+            drop_short_step    <= 3'd0;
+            drop_orphan_step   <= 1'b0;
+            flit_in_step       <= 1'b0;
+            flit_out_step      <= 1'b0;
+            drop_disabled_step <= 3'd0;
         end else begin
-            drop_format_step <= drop_format_count;
-            drop_credit_step <= drop_credit_count;
-            drop_short_step  <= drop_short_count;
-            drop_orphan_step <= drop_orphan;
-            flit_in_step     <= flit_in;
-            flit_out_step    <= flit_out;
+            drop_format_step   <= drop_format_count;
+            drop_credit_step   <= drop_credit_count;
+            drop_short_step    <= drop_short_count;
+            drop_orphan_step   <= drop_orphan;
+            flit_in_step       <= flit_in;
+            flit_out_step      <= flit_out;
+            drop_disabled_step <= drop_disabled_count;
         end
     end
 
@@ -127,6 +139,7 @@
     assign step[3] = {2'b00, drop_orphan_step};
     assign step[4] = {2'b00, flit_in_step};
     assign step[5] = {2'b00, flit_out_step};
+    assign step[6] = drop_disabled_step;
 
     for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
         logic [16:0] sum;
@@ -160,16 +173,18 @@
 
     assign status_capture = status_request_synced && !status_ack;
 
+    // CORE_STATUS carries the channel enables in bits 12:1 here, and the
+    // register side moves them to bits 19:8, so status_data keeps 16 bits.
     always_comb begin
         case (status_select)
-            3'd0:    status_value = {15'd0, core_running};
+            3'd0:    status_value = {3'd0, channel_enable, core_running};
             3'd1:    status_value = count[0];
             3'd2:    status_value = count[1];
             3'd3:    status_value = count[2];
             3'd4:    status_value = count[3];
             3'd5:    status_value = count[4];
             3'd6:    status_value = count[5];
-            default: status_value = 16'd0;
+            3'd7:    status_value = count[6];
         endcase
     end
 
