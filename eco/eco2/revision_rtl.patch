--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/combine_engine.v",
     "rtl/buffer_reader.v",
     "rtl/core_ctrl.v",
+    "rtl/revision_id.v",
     "rtl/apb_regs.v",
     "rtl/harq_combiner.v"
   ],
@@ -29,7 +30,8 @@
   ],
   "bench": {
     "top": "harq_combiner_tb",
-    "files": ["tb/harq_combiner_tb.sv", "tb/fakeram_256x128.v", "tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/AND2x2_ASAP7_75t_R.v", "tb/cells/OR2x2_ASAP7_75t_R.v"],
+    "files": ["tb/harq_combiner_tb.sv", "tb/fakeram_256x128.v", "tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/AND2x2_ASAP7_75t_R.v", "tb/cells/OR2x2_ASAP7_75t_R.v",
+              "tb/cells/TIEHIx1_ASAP7_75t_R.v", "tb/cells/TIELOx1_ASAP7_75t_R.v"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
diff -ruN a/rtl/apb_regs.v b/rtl/apb_regs.v
--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -184,12 +184,19 @@
                                    (commit_request && (commit_busy || pending_waiting_synced)));
     wire refuse_range = commit_request && !refuse_busy && !config_in_range;
 
+    // Revision bits from their metal-programmable cells
+    wire [7:0] revision;
+
+    revision_id u_revision (
+        .revision (revision)
+    );
+
     reg [31:0] read_value;
 
     always @(*) begin
         read_value = 32'd0;
         case (word_address)
-            ADDR_ID:          read_value = 32'h4851_0101;
+            ADDR_ID:          read_value = {24'h4851_01, revision};
             ADDR_STATUS:      read_value = {26'd0, readout_synced, block_open_synced, core_ready_synced,
                                             config_valid, pending_waiting_synced, commit_busy};
             ADDR_BASE_GRAPH:  read_value = {31'd0, base_graph};
diff -ruN a/rtl/revision_id.v b/rtl/revision_id.v
--- a/rtl/revision_id.v
+++ b/rtl/revision_id.v
@@ -0,0 +1,33 @@
+// ----------------------------------------------------------------------------
+// revision_id.v : metal-programmable revision bits
+// ----------------------------------------------------------------------------
+
+module revision_id #(
+    parameter [7:0] REVISION = 8'h02
+) (
+    output [7:0] revision
+);
+
+    // Each bit has a tie-high and a tie-low cell side by side in the base
+    // layers. The bit's net is wired to one of them and the other output is
+    // left open, so a new revision needs only a change of metal.
+    genvar bit_index;
+
+    generate
+        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
+            wire high;
+            wire low;
+
+            TIEHIx1_ASAP7_75t_R u_high (
+                .H (high)
+            );
+
+            TIELOx1_ASAP7_75t_R u_low (
+                .L (low)
+            );
+
+            assign revision[bit_index] = REVISION[bit_index] ? high : low;
+        end
+    endgenerate
+
+endmodule
