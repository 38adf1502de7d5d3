diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -184,6 +184,14 @@
                                    (commit_request && (commit_busy || pending_waiting_synced)));
     wire refuse_range = commit_request && !refuse_busy && !config_in_range;
 
+    // A write to a read-only register is refused at all times, as a write
+    // during a commit is (ECO 3). It is counted as a busy refusal, so that
+    // it sets EVENT.REFUSED and returns PSLVERR through the same flops.
+    wire read_only_address = (word_address == ADDR_ID) || (word_address == ADDR_STATUS) ||
+                             (word_address == ADDR_BLOCKS) || (word_address == ADDR_REPETITIONS) ||
+                             (word_address == ADDR_LATENCY);
+    wire refuse_read_only  = pwrite && read_only_address;
+
     // Revision bits from their metal-programmable cells
     wire [7:0] revision;
 
@@ -242,9 +250,9 @@
             refused_range <= 1'b0;
             refused       <= 1'b0;
         end else if (setup_phase) begin
-            refused_busy  <= refuse_busy;
+            refused_busy  <= refuse_busy || refuse_read_only;
             refused_range <= refuse_range;
-            refused       <= refuse_busy || refuse_range;
+            refused       <= refuse_busy || refuse_range || refuse_read_only;
         end else if (access_phase) begin
             refused_busy  <= 1'b0;
             refused_range <= 1'b0;
diff -ruN a/rtl/revision_id.v b/rtl/revision_id.v
--- a/rtl/revision_id.v
+++ b/rtl/revision_id.v
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 
 module revision_id #(
-    parameter [7:0] REVISION = 8'h02
+    parameter [7:0] REVISION = 8'h03
 ) (
     output [7:0] revision
 );
