--- a/rtl/dhf_regs.sv
+++ b/rtl/dhf_regs.sv
@@ -60,4 +60,4 @@
 
-  // Any written value above 64 is stored as 64
-  assign table_entry = (wdata > 32'(WEIGHT_MAX)) ? WEIGHT_MAX : wdata[6:0];
+  // A field value above 64 is stored as 64, whatever bits 31:7 hold
+  assign table_entry = (wdata[6:0] > WEIGHT_MAX) ? WEIGHT_MAX : wdata[6:0];
 
