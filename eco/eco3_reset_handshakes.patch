# ==============================================================================
# eco3_reset_handshakes.patch : register-block handshakes that a reset of either
# domain returns to idle, RTL change of ECO 3
# ==============================================================================

diff -ruN a/rtl/cfu_regs.sv b/rtl/cfu_regs.sv
--- a/rtl/cfu_regs.sv
+++ b/rtl/cfu_regs.sv
@@ -95,6 +95,8 @@
     logic        status_ack;
     logic        status_ack_synced;
     logic [15:0] status_data;
+    logic        status_void;
+    logic        status_void_synced;
     logic        core_reset_active;
     logic        core_reset_synced;
 
@@ -111,6 +113,7 @@
         .status_select       (status_select),
         .status_ack          (status_ack),
         .status_data         (status_data),
+        .status_void         (status_void),
         .core_reset_active   (core_reset_active),
         .core_running        (core_running),
         .credit_wait         (credit_wait),
@@ -138,6 +141,13 @@
         .q     (status_ack_synced)
     );
 
+    cfu_sync u_status_void_sync (
+        .clk   (reg_clk),
+        .rst_n (reg_rst_n),
+        .d     (status_void),
+        .q     (status_void_synced)
+    );
+
     cfu_sync u_config_seen_sync (
         .clk   (reg_clk),
         .rst_n (reg_rst_n),
@@ -161,15 +171,23 @@
     logic local_done;
     logic status_start;
     logic status_done;
+    logic status_valid;
     logic rdata_load;
 
     // A core register is read through the core, unless the core is in reset.
+    // The read returns the core's word only if the core had not been reset
+    // since the request reached it when the acknowledge was sampled.
+    // status_void passes its synchronizer in step with status_ack, so a core
+    // reset that begins before the edge that first samples the acknowledge
+    // gives 0, and a later one leaves the word, which the core holds through
+    // its reset until the request falls.
     assign core_register = ((access_index >= INDEX_CORE_STATUS) && (access_index <= INDEX_FLITS_OUT)) || (access_index == INDEX_DROP_DISABLED);
     assign status_access = core_register && !access_write && !core_reset_synced;
     assign start         = request && !reg_ack && !status_request;
     assign local_done    = start && !status_access;
     assign status_start  = start && status_access && !status_ack_synced;
     assign status_done   = status_request && (status_ack_synced || core_reset_synced);
+    assign status_valid  = status_ack_synced && !status_void_synced;
     assign rdata_load    = local_done || status_done;
 
     always_ff @(posedge reg_clk) begin
@@ -242,15 +260,17 @@
     // ------------------------------------------------------------------------
     logic config_pending;
     logic config_send;
-    logic reload_seen;
-    logic reload_rise;
 
     // A new value is sent only once the core has echoed the last toggle, so
     // config_data holds still while the core may sample it. A write to
     // CHANNEL_ENABLE sends nothing, because the core takes the enables only
-    // from the load that follows its own reset.
-    assign reload_rise = reload_request_synced && !reload_seen;
-    assign config_send = config_pending && (config_toggle == config_seen_synced);
+    // from the load that follows its own reset. The core's reload request is
+    // a level that stays high until its load, and it is answered whenever
+    // the echo matches the toggle, so a core reset of any length, however
+    // close to a load, gets its own load. A request that is still high when
+    // the echo of its load arrives can send the same word once more, which
+    // the running core loads without change.
+    assign config_send = (config_pending || reload_request_synced) && (config_toggle == config_seen_synced);
 
     always_ff @(posedge reg_clk) begin
         if (!reg_rst_n) begin
@@ -259,7 +279,6 @@
             config_pending          <= 1'b1;
             config_toggle           <= 1'b0;
             config_data             <= {CHANNEL_NONE, CREDIT_WAIT_DEFAULT};
-            reload_seen             <= 1'b0;
         end else begin
             if (credit_wait_write) begin
                 credit_wait_register <= access_wdata[7:0];
@@ -267,7 +286,7 @@
             if (channel_enable_write) begin
                 channel_enable_register <= access_wdata[11:0];
             end
-            if (credit_wait_write || reload_rise) begin
+            if (credit_wait_write) begin
                 config_pending <= 1'b1;
             end else if (config_send) begin
                 config_pending <= 1'b0;
@@ -276,7 +295,6 @@
                 config_toggle <= !config_toggle;
                 config_data   <= {channel_enable_register, credit_wait_register};
             end
-            reload_seen <= reload_request_synced;
         end
     end
 
@@ -289,9 +307,9 @@
     always_comb begin
         read_value = 32'd0;
         if (status_request) begin
-            if (status_ack_synced && (status_select == 3'd0)) begin
+            if (status_valid && (status_select == 3'd0)) begin
                 read_value = {12'd0, status_data[12:1], 7'd0, status_data[0]};
-            end else if (status_ack_synced) begin
+            end else if (status_valid) begin
                 read_value = {16'd0, status_data};
             end
         end else if (!access_write) begin
diff -ruN a/rtl/cfu_regs_core.sv b/rtl/cfu_regs_core.sv
--- a/rtl/cfu_regs_core.sv
+++ b/rtl/cfu_regs_core.sv
@@ -19,6 +19,7 @@
     input  logic [2:0]  status_select,
     output logic        status_ack,
     output logic [15:0] status_data,
+    output logic        status_void,
     output logic        core_reset_active,
 
     // core configuration and events
@@ -164,9 +165,16 @@
     logic        status_capture;
     logic [15:0] status_value;
 
+    // The status handshake is not reset by the core reset: the request's
+    // synchronizer and the acknowledge follow the register side's request,
+    // which the register reset clears, so the core never takes a second word
+    // for one request and holds the word that it took until the request
+    // falls. status_void, set by the core reset and cleared while no request
+    // reaches the core, tells the register side that the core was reset
+    // since the request arrived, and the read then returns 0.
     cfu_sync u_status_request_sync (
         .clk   (clk),
-        .rst_n (rst_n),
+        .rst_n (1'b1),
         .d     (status_request),
         .q     (status_request_synced)
     );
@@ -189,10 +197,14 @@
     end
 
     always_ff @(posedge clk) begin
+        status_ack <= status_request_synced;
+    end
+
+    always_ff @(posedge clk) begin
         if (!rst_n) begin
-            status_ack <= 1'b0;
-        end else begin
-            status_ack <= status_request_synced;
+            status_void <= 1'b1;
+        end else if (!status_request_synced) begin
+            status_void <= 1'b0;
         end
     end
 
