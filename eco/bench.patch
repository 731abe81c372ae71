diff -ruN a/tb/dhf_tb.sv b/tb/dhf_tb.sv
--- a/tb/dhf_tb.sv
+++ b/tb/dhf_tb.sv
@@ -1,4 +1,5 @@
 // Top-level testbench of dhf, checked beat by beat against the reference model
+// Release 1.1: HOLES_0 and HOLES_1 are checked against the reference model.
 `timescale 1ns/1ps
 
 import dhf_model_pkg::*;
