diff -ruN a/rtl/dhf_regs.sv b/rtl/dhf_regs.sv
--- a/rtl/dhf_regs.sv
+++ b/rtl/dhf_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [7:0] HOLES_1 = 8'h0B;
   localparam logic [3:0] BG_TABLE_PAGE = 4'h1;
 
-  localparam logic [23:0] ID_CODE = 24'h000DF1;
+  localparam logic [23:0] ID_CODE = 24'h000DF2;
   localparam logic [11:0] THRESHOLD_RESET = 12'h040;
   localparam logic [3:0] BG_SHIFT_RESET = 4'd4;
   localparam logic [6:0] WEIGHT_MAX = 7'd64;
@@ -57,6 +57,8 @@
   logic [15:0] gain_a1;
   logic [15:0] gain_b1;
   logic [15:0] tiles_out_count;
+  logic        tiles_out_wrapped;
+  logic        tiles_out_clear;
   logic [6:0]  table_entry;
   logic [31:0] read_value;
   logic [31:0] rdata;
@@ -64,6 +66,9 @@
 
   assign write = access && we;
 
+  // A write of TILES_OUT reads and clears it (release 1.4)
+  assign tiles_out_clear = write && addr == TILES_OUT;
+
   // Any written value above 64 is stored as 64
   assign table_entry = (wdata > 32'(WEIGHT_MAX)) ? WEIGHT_MAX : wdata[6:0];
 
@@ -107,12 +112,21 @@
     end
   end
 
-  // Tile counter
+  // Tile counter and its wrap flag (release 1.4). A write of TILES_OUT clears
+  // both first, so a tile counted in the write's cycle goes into the cleared
+  // counter. WRAPPED is set when a count takes bits 15:0 from 0xFFFF to 0.
   always_ff @(posedge clk) begin
     if (rst) begin
       tiles_out_count <= '0;
+      tiles_out_wrapped <= 1'b0;
+    end else if (tiles_out_clear) begin
+      tiles_out_count <= {15'd0, tile_out};
+      tiles_out_wrapped <= 1'b0;
     end else if (tile_out) begin
       tiles_out_count <= tiles_out_count + 16'd1;
+      if (tiles_out_count == 16'hFFFF) begin
+        tiles_out_wrapped <= 1'b1;
+      end
     end
   end
 
@@ -122,7 +136,7 @@
     case (addr)
       CTRL:      read_value[0] = enable;
       STATUS:    read_value[0] = idle;
-      TILES_OUT: read_value[15:0] = tiles_out_count;
+      TILES_OUT: read_value[16:0] = {tiles_out_wrapped, tiles_out_count};
       ID:        read_value = {ID_CODE, 8'(LANES)};
       GAIN_A0:   read_value[15:0] = gain_a0;
       GAIN_B0:   read_value[15:0] = gain_b0;
@@ -138,10 +152,11 @@
     endcase
   end
 
-  // A write returns zero
+  // A write returns zero, but a write of TILES_OUT returns bits 16:0 as they
+  // stood before its clear (release 1.4)
   always_ff @(posedge clk) begin
     if (access) begin
-      rdata <= we ? '0 : read_value;
+      rdata <= (we && addr != TILES_OUT) ? '0 : read_value;
     end
   end
 
