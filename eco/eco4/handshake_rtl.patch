diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -66,30 +66,32 @@ module apb_regs (
         .q     (snap_req_synced)
     );
 
+    // The core's levels do not change with the APB reset, so their
+    // synchronizers keep them through it and are valid in the first access.
     sync_2ff u_core_ready_sync (
         .clk   (clk),
-        .reset (reset),
+        .reset (1'b0),
         .d     (status_core_ready_async),
         .q     (core_ready_synced)
     );
 
     sync_2ff u_block_open_sync (
         .clk   (clk),
-        .reset (reset),
+        .reset (1'b0),
         .d     (status_block_open_async),
         .q     (block_open_synced)
     );
 
     sync_2ff u_readout_sync (
         .clk   (clk),
-        .reset (reset),
+        .reset (1'b0),
         .d     (status_readout_async),
         .q     (readout_synced)
     );
 
     sync_2ff u_pending_waiting_sync (
         .clk   (clk),
-        .reset (reset),
+        .reset (1'b0),
         .d     (status_pending_waiting_async),
         .q     (pending_waiting_synced)
     );
diff -ruN a/rtl/desc_unit.v b/rtl/desc_unit.v
--- a/rtl/desc_unit.v
+++ b/rtl/desc_unit.v
@@ -382,8 +382,13 @@ module desc_unit (
     end
 
     // Sequencer state
+    // An abandoning FIRST chooses its set when ABANDONED is raised, so a set
+    // captured during the sweep waits for the next FIRST.
+    reg  abandon_keep;
+    wire take_pending = waiting_flag && !abandon_keep;
+
     wire activate = (state == D_WAIT) && ctrl_idle && !cfg_capture &&
-                    (!waiting_flag || k_ready);
+                    (!take_pending || k_ready);
 
     always @(posedge clk) begin
         if (reset) begin
@@ -489,6 +494,7 @@ module desc_unit (
             open_flag     <= 1'b0;
             waiting_flag  <= 1'b0;
             captured_flag <= 1'b0;
+            abandon_keep  <= 1'b0;
         end else begin
             if (activate) begin
                 open_flag <= 1'b1;
@@ -500,10 +506,16 @@ module desc_unit (
 
             if (cfg_capture) begin
                 waiting_flag <= 1'b1;
-            end else if (activate) begin
+            end else if (activate && !abandon_keep) begin
                 waiting_flag <= 1'b0;
             end
 
+            if ((state == D_DRAIN) && !record_valid && open_flag && !waiting_flag) begin
+                abandon_keep <= 1'b1;
+            end else if (activate) begin
+                abandon_keep <= 1'b0;
+            end
+
             if (cfg_capture) begin
                 captured_flag <= 1'b1;
             end
@@ -532,7 +544,7 @@ module desc_unit (
 
     clock_gate u_active_gate (
         .clk         (clk),
-        .enable      (activate && waiting_flag),
+        .enable      (activate && take_pending),
         .test_enable (test_enable),
         .gated_clk   (active_clk)
     );
diff -ruN a/rtl/revision_id.v b/rtl/revision_id.v
--- a/rtl/revision_id.v
+++ b/rtl/revision_id.v
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 
 module revision_id #(
-    parameter [7:0] REVISION = 8'h03
+    parameter [7:0] REVISION = 8'h0B
 ) (
     output [7:0] revision
 );
