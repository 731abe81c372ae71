diff -ruN a/rtl/dhf.sv b/rtl/dhf.sv
--- a/rtl/dhf.sv
+++ b/rtl/dhf.sv
@@ -70,6 +70,8 @@
   logic            next_eye;
   logic            idle;
   logic            tile_out;
+  logic [31:0]     holes_0;
+  logic [31:0]     holes_1;
   logic [15:0]     gain_a;
   logic [15:0]     gain_b;
   logic [11:0]     threshold;
@@ -103,10 +105,12 @@
     .we          (access_we),
     .addr        (access_addr),
     .wdata       (access_wdata),
-    .rdata       (access_rdata),
+    .read_data   (access_rdata),
     .next_eye    (next_eye),
     .idle        (idle),
     .tile_out    (tile_out),
+    .holes_0     (holes_0),
+    .holes_1     (holes_1),
     .enable      (enable),
     .enable_rise (enable_rise),
     .gain_a      (gain_a),
@@ -283,6 +287,7 @@
   logic [4:0]   wr_odd_row;
   logic [1:0]   wr_odd_word;
   logic [255:0] wr_odd_data;
+  logic         wr_eye;
 
   dhf_merge #(
     .LANES (LANES)
@@ -305,6 +310,7 @@
     .fe_done       (fe_done),
     .fe_idle       (fe_idle),
     .threshold     (threshold),
+    .next_eye      (next_eye),
     .slot_a        (slot_a),
     .slot_b        (slot_b),
     .wr_even_valid (wr_even_valid),
@@ -314,7 +320,22 @@
     .wr_odd_valid  (wr_odd_valid),
     .wr_odd_row    (wr_odd_row),
     .wr_odd_word   (wr_odd_word),
-    .wr_odd_data   (wr_odd_data)
+    .wr_odd_data   (wr_odd_data),
+    .wr_eye        (wr_eye)
+  );
+
+  // Level-0 hole counters of both eyes, read through the registers. The
+  // coverage bit of each stored pixel is bit 48 of its 64-bit slot.
+  dhf_hole_count u_hole_count (
+    .clk           (clk),
+    .rst           (rst[COPY_REGS]),
+    .wr_even_valid (wr_even_valid),
+    .wr_even_cover ({wr_even_data[64*3+48], wr_even_data[64*2+48], wr_even_data[64*1+48], wr_even_data[48]}),
+    .wr_odd_valid  (wr_odd_valid),
+    .wr_odd_cover  ({wr_odd_data[64*3+48], wr_odd_data[64*2+48], wr_odd_data[64*1+48], wr_odd_data[48]}),
+    .wr_eye        (wr_eye),
+    .holes_0       (holes_0),
+    .holes_1       (holes_1)
   );
 
   // Level-0 store, even words west and odd words east
diff -ruN a/rtl/dhf_hole_count.sv b/rtl/dhf_hole_count.sv
--- a/rtl/dhf_hole_count.sv
+++ b/rtl/dhf_hole_count.sv
@@ -0,0 +1,61 @@
+// Level-0 hole counters, one per eye (release 1.1)
+// A hole is a level-0 pixel that the merge writes with coverage 0. The merge's
+// write register holds at most one even and one odd word a cycle, four pixels
+// each, with the eye of the tile that the words belong to. Three stages count
+// them: the hole flags of both words with the eye, their population count, and
+// the add into that eye's counter. The counters wrap modulo 2^32; only the core
+// reset clears them. Stages 1 and 2 need no reset of their own: the write
+// register's valid bits are cleared by the core reset, so both stages hold
+// zero from the second cycle of a reset on, and a zero count adds nothing
+// whatever eye it carries.
+module dhf_hole_count (
+  input  logic        clk,
+  input  logic        rst,
+
+  input  logic        wr_even_valid,
+  input  logic [3:0]  wr_even_cover,
+  input  logic        wr_odd_valid,
+  input  logic [3:0]  wr_odd_cover,
+  input  logic        wr_eye,
+
+  output logic [31:0] holes_0,
+  output logic [31:0] holes_1
+);
+
+  logic [7:0] hole_flags;
+  logic       flags_eye;
+  logic [3:0] hole_sum;
+  logic [3:0] sum_count;
+  logic       sum_eye;
+
+  // Stage 1: hole flags beside the merge's write register
+  always_ff @(posedge clk) begin
+    hole_flags <= {{4{wr_odd_valid}} & ~wr_odd_cover, {4{wr_even_valid}} & ~wr_even_cover};
+    flags_eye <= wr_eye;
+  end
+
+  // Stage 2: population count, 0 to 8
+  always_comb begin
+    hole_sum = 4'd0;
+    for (int i = 0; i < 8; i++) begin
+      hole_sum = hole_sum + 4'(hole_flags[i]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    sum_count <= hole_sum;
+    sum_eye <= flags_eye;
+  end
+
+  // Stage 3: the eye's counter
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holes_0 <= '0;
+      holes_1 <= '0;
+    end else begin
+      holes_0 <= holes_0 + 32'(sum_eye ? 4'd0 : sum_count);
+      holes_1 <= holes_1 + 32'(sum_eye ? sum_count : 4'd0);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dhf_merge.sv b/rtl/dhf_merge.sv
--- a/rtl/dhf_merge.sv
+++ b/rtl/dhf_merge.sv
@@ -26,6 +26,7 @@
   output logic                fe_done,
   output logic                fe_idle,
   input  logic [11:0]         threshold,
+  input  logic                next_eye,
   input  logic [LANES*43-1:0] slot_a,
   input  logic [LANES*43-1:0] slot_b,
   output logic                wr_even_valid,
@@ -35,7 +36,8 @@
   output logic                wr_odd_valid,
   output logic [4:0]          wr_odd_row,
   output logic [1:0]          wr_odd_word,
-  output logic [255:0]        wr_odd_data
+  output logic [255:0]        wr_odd_data,
+  output logic                wr_eye
 );
 
   localparam int  GROUPS = (32 + LANES - 1) / LANES;
@@ -104,6 +106,8 @@
   logic [3:0]             now;
   logic                   pace_idle;
   logic [11:0]            limit_q [2];
+  logic                   eye_q [2];
+  logic                   mp_eye;
   logic [LANES*43-1:0]    near_a;
   logic [LANES*43-1:0]    near_b;
   logic [LANES-1:0][42:0] merged;
@@ -154,10 +158,12 @@
   assign issue_valid = tag[0].valid;
   assign issue_group = tag[0].group;
 
-  // tile snapshot of the threshold
+  // tile snapshot of the threshold and of the tile's eye, which the
+  // sequencer's next_eye gives at the tile's start
   always_ff @(posedge clk) begin
     if (fe_start) begin
       limit_q[start_tile] <= threshold;
+      eye_q[start_tile] <= next_eye;
     end
   end
 
@@ -205,6 +211,7 @@
       mp_lower <= tag[MERGE_STAGE].lower;
       mp_upper <= tag[MERGE_STAGE].upper;
       mp_stamp <= tag[MERGE_STAGE].stamp;
+      mp_eye <= eye_q[tag[MERGE_STAGE].tile];
       even_pixels <= merged[3:0];
       odd_pixels <= merged[7:4];
     end
@@ -224,6 +231,7 @@
     assign odd_word = mp_group[1:0];
     assign word_row = mp_row;
     assign word_last = mp_last;
+    assign wr_eye = mp_eye;
   end else begin : g_packer
     logic [LANES-1:0][42:0]  mp_pixel;
     logic [GROUPS-1:0]       mp_select;
@@ -244,6 +252,7 @@
     logic                         odd_valid_next;
     logic [1:0]                   even_word_next;
     logic [1:0]                   odd_word_next;
+    logic                         word_eye;
 
     // merged pixel register
     always_ff @(posedge clk) begin
@@ -258,6 +267,7 @@
       mp_lower <= tag[MERGE_STAGE].lower;
       mp_upper <= tag[MERGE_STAGE].upper;
       mp_stamp <= tag[MERGE_STAGE].stamp;
+      mp_eye <= eye_q[tag[MERGE_STAGE].tile];
       mp_pixel <= merged;
     end
 
@@ -339,6 +349,8 @@
       end
     end
 
+    assign wr_eye = word_eye;
+
     // write register
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -352,6 +364,7 @@
       odd_word <= odd_word_next;
       word_row <= mp_row;
       word_last <= mp_valid & mp_last;
+      word_eye <= mp_eye;
       even_pixels <= even_next;
       odd_pixels <= odd_next;
     end
diff -ruN a/rtl/dhf_regs.sv b/rtl/dhf_regs.sv
--- a/rtl/dhf_regs.sv
+++ b/rtl/dhf_regs.sv
@@ -9,11 +9,13 @@
   input  logic            we,
   input  logic [7:0]      addr,
   input  logic [31:0]     wdata,
-  output logic [31:0]     rdata,
+  output logic [31:0]     read_data,
 
   input  logic            next_eye,
   input  logic            idle,
   input  logic            tile_out,
+  input  logic [31:0]     holes_0,
+  input  logic [31:0]     holes_1,
 
   output logic            enable,
   output logic            enable_rise,
@@ -34,6 +36,8 @@
   localparam logic [7:0] GAIN_B1 = 8'h07;
   localparam logic [7:0] THRESHOLD = 8'h08;
   localparam logic [7:0] BG_SHIFT = 8'h09;
+  localparam logic [7:0] HOLES_0 = 8'h0A;
+  localparam logic [7:0] HOLES_1 = 8'h0B;
   localparam logic [3:0] BG_TABLE_PAGE = 4'h1;
 
   localparam logic [23:0] ID_CODE = 24'h000DF1;
@@ -55,6 +59,8 @@
   logic [15:0] tiles_out_count;
   logic [6:0]  table_entry;
   logic [31:0] read_value;
+  logic [31:0] rdata;
+  logic [31:0] holes_read;
 
   assign write = access && we;
 
@@ -139,6 +145,19 @@
     end
   end
 
+  // Hole counters (release 1.1). A read of HOLES_0 or HOLES_1 takes the
+  // counter into a read register of its own, beside the read data register,
+  // in the same cycle. Each of the two registers holds zero where the other
+  // is read, so the read data is their OR.
+  always_ff @(posedge clk) begin
+    if (access) begin
+      holes_read <= (!we && addr == HOLES_0) ? holes_0
+                  : (!we && addr == HOLES_1) ? holes_1 : '0;
+    end
+  end
+
+  assign read_data = rdata | holes_read;
+
   // Gain pair of the next tile's eye
   assign gain_a = next_eye ? gain_a1 : gain_a0;
   assign gain_b = next_eye ? gain_b1 : gain_b0;
