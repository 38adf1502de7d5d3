diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_R.v b/tb/cells/TIEHIx1_ASAP7_75t_R.v
--- a/tb/cells/TIEHIx1_ASAP7_75t_R.v
+++ b/tb/cells/TIEHIx1_ASAP7_75t_R.v
@@ -0,0 +1,13 @@
+// ----------------------------------------------------------------------------
+// TIEHIx1_ASAP7_75t_R.v : tie-high cell for simulation
+// ----------------------------------------------------------------------------
+
+module TIEHIx1_ASAP7_75t_R (
+    H
+);
+
+    output H;
+
+    assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_R.v b/tb/cells/TIELOx1_ASAP7_75t_R.v
--- a/tb/cells/TIELOx1_ASAP7_75t_R.v
+++ b/tb/cells/TIELOx1_ASAP7_75t_R.v
@@ -0,0 +1,13 @@
+// ----------------------------------------------------------------------------
+// TIELOx1_ASAP7_75t_R.v : tie-low cell for simulation
+// ----------------------------------------------------------------------------
+
+module TIELOx1_ASAP7_75t_R (
+    L
+);
+
+    output L;
+
+    assign L = 1'b0;
+
+endmodule
diff -ruN a/tb/harq_combiner_tb.sv b/tb/harq_combiner_tb.sv
--- a/tb/harq_combiner_tb.sv
+++ b/tb/harq_combiner_tb.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] ADDRESS_REPETITION_COUNT = 12'h02C;
   localparam logic [11:0] ADDRESS_LATENCY          = 12'h030;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4851_0101;
+  localparam logic [31:0] ID_VALUE         = 32'h4851_0102;
   localparam logic [31:0] LIFT_SIZE_RESET  = 32'd384;
   localparam logic [31:0] NCB_RESET        = 32'd25344;
 
