diff -ruN a/tb/dhf_tb.sv b/tb/dhf_tb.sv
--- a/tb/dhf_tb.sv
+++ b/tb/dhf_tb.sv
@@ -1933,6 +1933,89 @@
     disable_and_drain();
   endtask
 
+  // ECO 4: a write of BG_TABLE_i stores min(bits 6:0, 64), whatever bits 31:7 hold, since unused bits are
+  // ignored when written (interface document, Registers). Release 1.4's and release 1.2's RTL compare the whole
+  // written value with 64, so that any write with a bit of 31:7 set stores 64.
+
+  // One BG_TABLE write and its read-back. A wrong read is printed and counted, so that every wrong value shows.
+  task automatic bg_table_write_read(input int entry, input logic [31:0] data, inout int wrong);
+    logic [7:0] address;
+    logic [31:0] expected;
+    logic [31:0] data_read;
+    address = REG_BG_TABLE + 8'(entry);
+    expected = data[6:0] > 7'd64 ? 32'd64 : {25'd0, data[6:0]};
+    reg_write(address, data);
+    if (shadow[address] !== expected)
+      bench_fail($sformatf("bench: shadow of BG_TABLE_%0d is %h after a write of %h, expected %h", entry,
+                           shadow[address], data, expected));
+    reg_read(address, data_read);
+    if (data_read !== expected) begin
+      $display("BG_TABLE_%0d (register 0x%02h) written %h reads %h, expected %h", entry, address, data, data_read,
+               expected);
+      wrong++;
+    end
+  endtask
+
+  // BG_SHIFT 0, so that the table alone gives the weights, and every entry written with a random field below
+  // field_limit and random bits 31:7, at least one of them set; then a sparse and a scene tile, after any tiles
+  // that earlier tests of the run left in the plan, checked against the model, and every register read back
+  task automatic bg_table_tiles(input int field_limit, input int unsigned seed);
+    int planned;
+    int count;
+    int first;
+    settings_begin();
+    reg_write(REG_BG_SHIFT, 32'h0);
+    for (int i = 0; i < 16; i++) begin
+      logic [31:0] data;
+      data = (32'(test_random(32'h7fffffff)) << 7) | (32'h80 << test_random(25)) | 32'(test_random(field_limit));
+      reg_write(REG_BG_TABLE + 8'(i), data);
+    end
+    settings_end();
+    planned = plan_count;
+    plan_tiles(1, KIND_SPARSE, seed);
+    plan_tiles(1, KIND_SCENE, seed + 1);
+    if (plan_count != planned + 2)
+      bench_fail("bench: no room in the tile plan");
+    if (cam_plan[0] != cam_plan[1] || cam_beat[0] != 0 || cam_beat[1] != 0)
+      bench_fail("bench: cameras not at the same tile boundary");
+    count = plan_count - cam_plan[0];
+    first = tiles_out;
+    start_limit = tiles_started + count;
+    enable();
+    wait_tiles_out(first + count, 2000 * count);
+    disable_and_drain();
+    start_limit = NEVER;
+    check_all_registers();
+  endtask
+
+  // BG_TABLE written with bits above 6 set: the case of release 1.4 (0x80 to register 0x12), 0x12A and 0xAAAAAAAA
+  // (field 42), field 5 with each of bits 7 to 31 in turn, and fields 0, 63, 64, 65 and 127 with upper bits, each
+  // read back; then tiles pulled with two such tables, one of random fields and one of fields up to 64
+  task automatic test_bg_fields();
+    int wrong;
+    int writes;
+    int tiles_before;
+    wrong = 0;
+    tiles_before = tiles_out_total;
+    bg_table_write_read(2, 32'h0000_0080, wrong);
+    bg_table_write_read(2, 32'h0000_012A, wrong);
+    bg_table_write_read(2, 32'hAAAA_AAAA, wrong);
+    for (int b = 7; b < 32; b++)
+      bg_table_write_read(b % 16, (32'd1 << b) | 32'd5, wrong);
+    bg_table_write_read(4, 32'hFFFF_FF80, wrong);
+    bg_table_write_read(5, 32'h5555_55BF, wrong);
+    bg_table_write_read(6, 32'h8000_0040, wrong);
+    bg_table_write_read(7, 32'h0000_00C1, wrong);
+    bg_table_write_read(8, 32'hFFFF_FFFF, wrong);
+    writes = 33;
+    if (wrong != 0)
+      bench_fail($sformatf("%0d of %0d BG_TABLE writes with bits 31:7 set read back wrong", wrong, writes));
+    bg_table_tiles(128, 26);
+    bg_table_tiles(65, 28);
+    $display("BG_TABLE: %0d writes with bits 31:7 set read back, %0d tiles weighed with such entries", writes,
+             tiles_out_total - tiles_before);
+  endtask
+
   // Read HOLES_n in the first cfg_clk cycle after a reset ends, and the other counter
   // right after it
   task automatic read_holes_pair(input int first, output logic [31:0] data [2], output logic [31:0] least [2],
@@ -2314,6 +2397,7 @@
       "reg_writes": test_reg_writes();
       "extremes": test_extremes();
       "drain": test_drain();
+      "bg_fields": test_bg_fields();
       "enable_clear": test_enable_clear();
       "gaps": test_gaps();
       "holes": test_holes();
@@ -2332,2 +2416,16 @@
 
+    // ECO 4: a further test in the same run, after those of +test and +then, since the bench has at most
+    // twelve runs
+    begin : also_test
+      string also_name;
+      if ($value$plusargs("also=%s", also_name)) begin
+        test_name = also_name;
+        wait_cycles(50);
+        case (also_name)
+          "bg_fields": test_bg_fields();
+          default: bench_fail($sformatf("unknown test %s", also_name));
+        endcase
+      end
+    end
+
     // nothing left behind
diff -ruN a/tb/unit/dhf_ctrl_tb.sv b/tb/unit/dhf_ctrl_tb.sv
--- a/tb/unit/dhf_ctrl_tb.sv
+++ b/tb/unit/dhf_ctrl_tb.sv
@@ -495,7 +495,7 @@
     end else if (index == 8'h09) begin
       kept[3:0] = value[3:0];
     end else if (index[7:4] == 4'h1) begin
-      kept[6:0] = (value > 32'd64) ? 7'd64 : value[6:0];
+      kept[6:0] = (value[6:0] > 7'd64) ? 7'd64 : value[6:0];
     end
     return kept;
   endfunction
