diff -ruN a/model/dhf_model.sv b/model/dhf_model.sv
--- a/model/dhf_model.sv
+++ b/model/dhf_model.sv
@@ -109,6 +109,30 @@
       return m;
     endfunction
 
+    // Level-0 holes of a tile (merged coverage 0), per row and in all (release 1.1)
+    static function automatic int level0_holes(input source_tile_t cam_a, input source_tile_t cam_b,
+                                               input snapshot_t snap, output int row_holes [TILE]);
+      int holes;
+      holes = 0;
+      for (int y = 0; y < TILE; y++) begin
+        pixel_t slot_a [TILE];
+        pixel_t slot_b [TILE];
+        bit valid_a [TILE];
+        bit valid_b [TILE];
+        scatter_row(cam_a, y, snap.gain_a, slot_a, valid_a);
+        scatter_row(cam_b, y, snap.gain_b, slot_b, valid_b);
+        row_holes[y] = 0;
+        for (int x = 0; x < TILE; x++) begin
+          pixel_t merged;
+          merged = merge_slot(slot_a[x], valid_a[x], slot_b[x], valid_b[x], snap.threshold);
+          if (merged.coverage == 0)
+            row_holes[y]++;
+        end
+        holes += row_holes[y];
+      end
+      return holes;
+    endfunction
+
     static function automatic pixel_t pull_parent(pixel_t children [4], snapshot_t snap);
       pixel_t parent;
       int nearest;
diff -ruN a/tb/dhf_tb.sv b/tb/dhf_tb.sv
--- a/tb/dhf_tb.sv
+++ b/tb/dhf_tb.sv
@@ -1,4 +1,5 @@
 // Top-level testbench of dhf, checked beat by beat against the reference model
+// Release 1.1: HOLES_0 and HOLES_1 against the model's level-0 holes
 `timescale 1ns/1ps
 
 import dhf_model_pkg::*;
@@ -158,6 +159,8 @@
   localparam logic [7:0] REG_GAIN_B1 = 8'h07;
   localparam logic [7:0] REG_THRESHOLD = 8'h08;
   localparam logic [7:0] REG_BG_SHIFT = 8'h09;
+  localparam logic [7:0] REG_HOLES_0 = 8'h0A;
+  localparam logic [7:0] REG_HOLES_1 = 8'h0B;
   localparam logic [7:0] REG_BG_TABLE = 8'h10;
 
   localparam int BEATS = 128;
@@ -285,6 +288,27 @@
   int eye_beats_total;
   longint last_beat_cycle [$];
 
+  // Hole counters. A read returns a value between the holes of the tiles whose
+  // first eye beat has left and those of the rows that both cameras have passed,
+  // taken over the core cycles in which the access can fall.
+  typedef struct packed {
+    longint core_edge;
+    logic [31:0] least_0;
+    logic [31:0] least_1;
+    logic [31:0] most_0;
+    logic [31:0] most_1;
+  } holes_mark_t;
+
+  int row_holes [RING][TILE];
+  int tile_holes [RING];
+  int cam_accepted [2];
+  int rows_passed;
+  logic [31:0] holes_least [2];
+  logic [31:0] holes_most [2];
+  holes_mark_t holes_marks [$];
+  longint core_edge_at_cfg_edge [$];
+  int holes_reads;
+
   // register shadow of acknowledged writes
   logic [31:0] shadow [256];
   bit en_known_zero;
@@ -385,6 +409,7 @@
       source_tile_t tile_a;
       source_tile_t tile_b;
       eye_tile_t pixels;
+      int rows [TILE];
       if (ring_tail - ring_head >= RING)
         bench_fail("bench: more tiles in flight than the scoreboard holds");
       tiles_started++;
@@ -393,6 +418,8 @@
       tile_source::build_tile(plan_kind[cam_plan[camera]], plan_seed[cam_plan[camera]], 1, tile_b);
       dhf_model::fill_tile(tile_a, tile_b, current_snapshot(next_eye), pixels);
       expected_ring[ring_tail % RING] = pixels;
+      tile_holes[ring_tail % RING] = dhf_model::level0_holes(tile_a, tile_b, current_snapshot(next_eye), rows);
+      row_holes[ring_tail % RING] = rows;
       expected_plan[ring_tail % RING] = cam_plan[camera];
       expected_eye[ring_tail % RING] = next_eye;
       ring_tail++;
@@ -409,6 +436,10 @@
       bench_fail("eye beat taken with no tile in the block");
     slot = ring_head % RING;
     row = eye_beat >> 2;
+    if (eye_beat == 0) begin
+      holes_least[expected_eye[slot]] += 32'(tile_holes[slot]);
+      mark_holes();
+    end
 
     for (int lane = 0; lane < 8; lane++) begin
       int x;
@@ -442,6 +473,66 @@
     end
   endfunction
 
+  // hole counters
+
+  function automatic void mark_holes();
+    holes_marks.push_back('{cycle + 1, holes_least[0], holes_least[1], holes_most[0], holes_most[1]});
+  endfunction
+
+  function automatic void clear_holes();
+    for (int eye = 0; eye < 2; eye++) begin
+      holes_least[eye] = '0;
+      holes_most[eye] = '0;
+      cam_accepted[eye] = 0;
+    end
+    rows_passed = 0;
+  endfunction
+
+  // Every slot of a row reads the row's segment 1, so no hole of the row can be
+  // counted before both cameras have given that beat.
+  function automatic void pass_rows();
+    int paired;
+    int passed_before;
+    paired = cam_accepted[0] < cam_accepted[1] ? cam_accepted[0] : cam_accepted[1];
+    passed_before = rows_passed;
+    while (4 * rows_passed + 2 <= paired) begin
+      int slot;
+      slot = (rows_passed / TILE) % RING;
+      holes_most[expected_eye[slot]] += 32'(row_holes[slot][rows_passed % TILE]);
+      rows_passed++;
+    end
+    if (rows_passed != passed_before)
+      mark_holes();
+  endfunction
+
+  // Least and most that a counter can hold after a core edge from..to. A tile counts
+  // in full from the edge before its first eye beat is taken.
+  function automatic void holes_bounds(input int eye, input longint from, input longint to,
+                                       output logic [31:0] least, output logic [31:0] most);
+    bit least_open;
+    bit most_open;
+    least = '1;
+    most = '0;
+    least_open = 1;
+    most_open = 1;
+    for (int i = holes_marks.size() - 1; i >= 0 && (least_open || most_open); i--) begin
+      logic [31:0] mark_least;
+      logic [31:0] mark_most;
+      mark_least = eye == 1 ? holes_marks[i].least_1 : holes_marks[i].least_0;
+      mark_most = eye == 1 ? holes_marks[i].most_1 : holes_marks[i].most_0;
+      if (least_open && holes_marks[i].core_edge <= to + 1) begin
+        if (mark_least < least)
+          least = mark_least;
+        least_open = holes_marks[i].core_edge > from + 1;
+      end
+      if (most_open && holes_marks[i].core_edge <= to) begin
+        if (mark_most > most)
+          most = mark_most;
+        most_open = holes_marks[i].core_edge > from;
+      end
+    end
+  endfunction
+
   // Everything the core reset clears, done on the bench side once the ports are forced low
   function automatic void flush_core_state();
     int next_plan;
@@ -466,6 +557,8 @@
     reset_shadow();
     en_known_zero = 1;
     flush_pending = 0;
+    clear_holes();
+    mark_holes();
   endfunction
 
   function automatic bit core_ports_forced_low(longint edge_index);
@@ -526,6 +619,7 @@
       ready = c == 0 ? cam_a_ready : cam_b_ready;
       accepted = checks_armed && cam_valid_q[c] && ready;
       if (accepted) begin
+        cam_accepted[c]++;
         if (cam_beat[c] == 0) begin
           // the partner may already have begun the tile, which then completes on both
           if (en_known_zero && cam_started[c] == tiles_started)
@@ -560,6 +654,8 @@
       end
     end
 
+    pass_rows();
+
     // eye sink
     if (edge_index >= eye_block_from && edge_index < eye_block_until)
       eye_ready_q <= 1'b0;
@@ -596,6 +692,7 @@
                              edge_index, reg_rdata, last_ack_edge));
     end
     reg_ack_last <= reg_ack;
+    core_edge_at_cfg_edge.push_back(cycle);
     cfg_cycle <= cfg_cycle + 1;
   end
 
@@ -729,6 +826,12 @@
     addresses.push_back(8'hFF);
     foreach (addresses[i]) begin
       reg_access(0, addresses[i], '0, data, acked, 0, i + 1 < addresses.size(), i > 0);
+      if (acked && (addresses[i] == REG_HOLES_0 || addresses[i] == REG_HOLES_1)) begin
+        logic [31:0] least;
+        logic [31:0] most;
+        check_holes_read(addresses[i] == REG_HOLES_1, data, least, most);
+        continue;
+      end
       expected = addresses[i] == REG_ID ? {24'h000DF1, 8'(lanes)} : shadow[addresses[i]];
       if (!acked || data !== expected)
         bench_fail($sformatf("register 0x%02h read %h, expected %h", addresses[i], data, expected));
@@ -754,6 +857,72 @@
       bench_fail($sformatf("TILES_OUT reads %0d, expected %0d", data, tiles_out));
   endtask
 
+  // HOLES_0 and HOLES_1
+
+  // The last access was performed in the core after the cfg_clk edge that could first take
+  // it and before the edge three ahead of the one at which reg_ack was seen. The core edges
+  // next to those cfg_clk edges are widened by one, because the two may coincide.
+  task automatic last_access_window(output longint from, output longint to);
+    from = core_edge_at_cfg_edge[last_req_edge] - 1;
+    to = core_edge_at_cfg_edge[last_ack_edge - 4] + 1;
+  endtask
+
+  task automatic check_holes_read(input int eye, input logic [31:0] data, output logic [31:0] least,
+                                  output logic [31:0] most);
+    longint from;
+    longint to;
+    last_access_window(from, to);
+    holes_bounds(eye, from, to, least, most);
+    if ($isunknown(data) || 32'(data - least) > 32'(most - least))
+      bench_fail($sformatf("HOLES_%0d reads %0d, expected %0d to %0d (core edges %0d to %0d)", eye, data, least,
+                           most, from, to));
+    holes_reads++;
+  endtask
+
+  task automatic check_holes(input int eye);
+    logic [31:0] data;
+    logic [31:0] least;
+    logic [31:0] most;
+    reg_read(eye == 1 ? REG_HOLES_1 : REG_HOLES_0, data);
+    check_holes_read(eye, data, least, most);
+  endtask
+
+  // With no tile in the block the counters are exact
+  task automatic check_holes_idle();
+    logic [31:0] data;
+    logic [31:0] least;
+    logic [31:0] most;
+    for (int eye = 0; eye < 2; eye++) begin
+      reg_read(eye == 1 ? REG_HOLES_1 : REG_HOLES_0, data);
+      check_holes_read(eye, data, least, most);
+      if (least != most)
+        bench_fail($sformatf("bench: HOLES_%0d not settled at idle (%0d to %0d)", eye, least, most));
+    end
+  endtask
+
+  // Both counters read, then the rest of a wait of the given core cycles
+  task automatic read_holes_within(input int cycles);
+    longint wait_end;
+    wait_end = cycle + cycles;
+    check_holes(0);
+    check_holes(1);
+    if (cycle > wait_end)
+      bench_fail("bench: hole counter reads longer than the wait");
+    while (cycle < wait_end)
+      @(negedge clk);
+  endtask
+
+  // Counters read in turn until a number of tiles has left the eye port
+  task automatic read_holes_until(input int count, input int limit);
+    longint began;
+    began = cycle;
+    while (tiles_out < count) begin
+      check_holes(holes_reads % 2);
+      if (cycle - began > limit)
+        bench_fail($sformatf("only %0d of %0d tiles left the eye port", tiles_out, count));
+    end
+  endtask
+
   // settings writes
 
   // Stop new tiles, and wait until the tile last started has 16 beats on both cameras,
@@ -1004,6 +1173,7 @@
     reg_write(REG_CTRL, 0);
     wait_idle();
     check_tiles_out();
+    check_holes_idle();
   endtask
 
   // tests
@@ -1014,7 +1184,7 @@
     plan_tiles(20, KIND_SCENE, 1);
     enable();
     check_status(0);
-    wait_tiles_out(20, 20 * 600);
+    read_holes_until(20, 20 * 600);
     tile_cycles = figure_tile_cycles();
     $display("FIGURE tile_cycles %0d", tile_cycles);
     check_tiles_out();
@@ -1032,7 +1202,7 @@
     wait_tiles_out(1, 4000);
     eye_block_from = cycle;
     eye_block_until = cycle + 900;
-    wait_cycles(1000);
+    read_holes_within(1000);
 
     // Camera B stops for a long time inside tile 4 while A streams on. The stop is at
     // an odd beat of segment 1, so the oldest beat that A holds sits in its second
@@ -1040,7 +1210,7 @@
     cam_stop_plan[1] = 4;
     cam_stop_beat[1] = 69;
     wait_beat(1, 5, 69);
-    wait_cycles(1200);
+    read_holes_within(1200);
     if (cam_started[0] != 5 || cam_beat[0] < 69)
       bench_fail("bench: camera A did not run ahead of the stalled camera");
     cam_stop_plan[1] = -1;
@@ -1072,7 +1242,7 @@
     cam_stop_plan[1] = stop_plan;
     cam_stop_beat[1] = 45;
     wait_plan_beat(1, stop_plan, 45);
-    wait_cycles(900);
+    read_holes_within(900);
 
     // core reset, with a read held through it
     restart_plan = 6;
@@ -1196,7 +1366,7 @@
     write_settings(REG_THRESHOLD, 32'h0200);
     reg_check(REG_THRESHOLD);
 
-    wait_tiles_out(10, 8000);
+    read_holes_until(10, 8000);
     check_tiles_out();
     disable_and_drain();
   endtask
@@ -1313,7 +1483,7 @@
     write_scene_settings();
     plan_tiles(3, KIND_SCENE, 5);
     enable();
-    wait_tiles_out(3, 4000);
+    read_holes_until(3, 4000);
     disable_and_drain();
   endtask
 
@@ -1360,7 +1530,7 @@
     settings_end();
     reg_check(REG_THRESHOLD);
 
-    wait_tiles_out(8, 8000);
+    read_holes_until(8, 8000);
     check_tiles_out();
     disable_and_drain();
   endtask
@@ -1409,6 +1579,7 @@
       // reads during traffic
       address = REG_GAIN_A0 + 8'(test_random(6));
       reg_check(address);
+      check_holes(n % 2);
     end
     start_limit = NEVER;
 
@@ -1420,7 +1591,8 @@
     reg_write(REG_BG_TABLE + 8'd5, 32'd127);
     reg_write(REG_BG_TABLE + 8'd6, 32'd65);
     reg_write(REG_BG_TABLE + 8'd7, 32'd64);
-    reg_write(8'h0A, 32'hFFFF_FFFF);
+    reg_write(REG_HOLES_0, 32'hFFFF_FFFF);
+    reg_write(REG_HOLES_1, 32'h0000_0001);
     reg_write(8'h20, 32'hFFFF_FFFF);
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
@@ -1510,7 +1682,7 @@
     program_tile(20, 0, 0, 64, 4, table_light);
     start_limit = NEVER;
 
-    wait_tiles_out(21, 8000);
+    read_holes_until(21, 8000);
     check_tiles_out();
     disable_and_drain();
   endtask
@@ -1528,7 +1700,7 @@
     if (cam_beat[0] != 0 || cam_beat[1] != 0 || cam_plan[0] != 5 || cam_plan[1] != 5)
       bench_fail("bench: cameras did not stop at the end of the plan");
     check_status(0);
-    wait_tiles_out(5, 3000);
+    read_holes_until(5, 3000);
     check_status(0);
     check_tiles_out();
     reg_write(REG_CTRL, 0);
@@ -1551,6 +1723,8 @@
     if (cam_started[0] != 3 || cam_started[1] != 3 || cam_beat[0] == 0 || cam_beat[1] == 0)
       bench_fail("bench: EN clear not acknowledged inside the tile");
     started = tiles_started;
+    check_holes(0);
+    check_holes(1);
 
     // the tile completes, the next is offered but not taken, and the block drains
     wait_idle();
@@ -1593,7 +1767,7 @@
     if (ring_head == ring_tail)
       bench_fail("bench: the block drained before EN was set again");
     enable();
-    wait_tiles_out(12, 6000);
+    read_holes_until(12, 6000);
     check_tiles_out();
     disable_and_drain();
   endtask
@@ -1605,7 +1779,7 @@
     cam_gap[0] = 30;
     cam_gap[1] = 30;
     enable();
-    wait_tiles_out(12, 12 * 800);
+    read_holes_until(12, 12 * 800);
     gap_tile_cycles = figure_tile_cycles();
     $display("FIGURE gap_tile_cycles %0d", gap_tile_cycles);
     if (gap_tile_cycles > 1400 / lanes)
@@ -1614,6 +1788,97 @@
     disable_and_drain();
   endtask
 
+  // Read HOLES_n in the first cfg_clk cycle after a reset ends, and the other counter
+  // right after it
+  task automatic read_holes_pair(input int first, output logic [31:0] data [2], output logic [31:0] least [2],
+                                 output longint request_edge);
+    logic [31:0] most;
+    bit acked;
+    reg_access(0, first == 1 ? REG_HOLES_1 : REG_HOLES_0, '0, data[first], acked, 0, 1, 0);
+    if (!acked)
+      bench_fail("bench: hole counter read withdrawn");
+    request_edge = last_req_edge;
+    check_holes_read(first, data[first], least[first], most);
+    reg_access(0, first == 1 ? REG_HOLES_0 : REG_HOLES_1, '0, data[1 - first], acked, 0, 0, 1);
+    check_holes_read(1 - first, data[1 - first], least[1 - first], most);
+  endtask
+
+  // Release 1.1: both eyes with the same gains, so that only the hole counters tell
+  // them apart. Eye 0 gets sparse tiles and eye 1 scenes, which leave far fewer holes.
+  task automatic test_holes();
+    logic [31:0] data [2];
+    logic [31:0] least [2];
+    longint rise_cfg_cycle;
+    longint request_edge;
+    int kinds [18] = '{KIND_SPARSE, KIND_SCENE, KIND_SPARSE, KIND_SCENE, KIND_SPARSE,
+                       KIND_SPARSE, KIND_SCENE, KIND_SPARSE, KIND_SCENE, KIND_SPARSE,
+                       KIND_SPARSE, KIND_SCENE, KIND_SPARSE, KIND_SCENE, KIND_SPARSE, KIND_SCENE,
+                       KIND_SPARSE, KIND_SCENE};
+    foreach (kinds[i])
+      plan_tiles(1, kinds[i], 24);
+    write_gains(0, 256, -256);
+    write_gains(1, 256, -256);
+    enable();
+    read_holes_within(300);
+
+    // EN cleared inside tile 4 (eye 0) and set again while tiles 2 to 4 drain, so
+    // that tile 5 has eye 0 where the alternation alone would give it eye 1
+    wait_beat(0, 5, 60);
+    wait_beat(1, 5, 60);
+    reg_write(REG_CTRL, 0);
+    check_holes(0);
+    check_holes(1);
+    wait_plan_beat(0, 5, 0);
+    wait_plan_beat(1, 5, 0);
+    if (ring_head == ring_tail || tiles_started != 5)
+      bench_fail("bench: the block drained before EN was set again");
+    enable();
+    check_holes(1);
+    check_holes(0);
+
+    // writes are ignored
+    reg_write(REG_HOLES_0, 32'h0);
+    reg_write(REG_HOLES_1, 32'hFFFF_FFFF);
+
+    // core reset alone inside tile 8, then both counters read as it ends
+    wait_beat(0, 9, 40);
+    read_holes_within(100);
+    if (holes_least[0] == 0 || holes_least[1] == 0)
+      bench_fail("bench: a counter is still 0 before the core reset");
+    restart_plan = 10;
+    core_reset(20);
+    rise_cfg_cycle = cfg_cycle;
+    restart_plan = -1;
+    read_holes_pair(0, data, least, request_edge);
+    if (data[0] !== '0 || data[1] !== '0)
+      bench_fail($sformatf("hole counters read %0d and %0d just after a core reset", data[0], data[1]));
+    if (request_edge > rise_cfg_cycle + 1)
+      bench_fail("bench: first hole counter read not raised in the first cycle after the core reset");
+
+    write_gains(0, 256, -256);
+    write_gains(1, 256, -256);
+    enable();
+    wait_tiles_out(3, 4000);
+
+    // configuration reset alone inside a tile, then both counters read as it ends
+    wait_beat(0, cam_started[0], 50);
+    cfg_reset_assert();
+    repeat (3) @(negedge cfg_clk);
+    cfg_reset_release();
+    read_holes_pair(1, data, least, request_edge);
+    if (request_edge != cfg_rise_edge + 1)
+      bench_fail("bench: first hole counter read not raised in the first cycle after the configuration reset");
+    if (least[0] == 0 || least[1] == 0)
+      bench_fail("bench: a counter could be 0 after the configuration reset");
+
+    read_holes_until(8, 8000);
+    check_tiles_out();
+    disable_and_drain();
+    if (holes_least[0] == holes_least[1])
+      bench_fail("bench: both eyes have the same number of holes");
+    $display("holes after the core reset: eye 0 %0d, eye 1 %0d", holes_least[0], holes_least[1]);
+  endtask
+
   // run
   initial begin
     logic [31:0] id;
@@ -1656,6 +1921,9 @@
     tile_mismatches = 0;
     mismatches_total = 0;
     eye_beats_total = 0;
+    clear_holes();
+    holes_marks.push_back('{0, 32'd0, 32'd0, 32'd0, 32'd0});
+    holes_reads = 0;
     reset_shadow();
     en_known_zero = 1;
     checks_armed = 0;
@@ -1755,6 +2023,7 @@
       "drain": test_drain();
       "enable_clear": test_enable_clear();
       "gaps": test_gaps();
+      "holes": test_holes();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -1764,8 +2033,11 @@
       bench_fail("tiles left in the block at the end");
     if (mismatches_total != 0)
       bench_fail("wrong eye pixels");
+    check_holes_idle();
     $display("%0d tiles, %0d eye beats checked, %0d register accesses, %0d core cycles",
              tiles_out_total, eye_beats_total, reg_accesses, cycle);
+    $display("%0d hole counter reads, %0d and %0d holes since the last core reset", holes_reads, holes_least[0],
+             holes_least[1]);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/unit/dhf_ctrl_tb.sv b/tb/unit/dhf_ctrl_tb.sv
--- a/tb/unit/dhf_ctrl_tb.sv
+++ b/tb/unit/dhf_ctrl_tb.sv
@@ -47,6 +47,8 @@
   logic              next_eye;
   logic              idle;
   logic              tile_out;
+  logic [31:0]       holes_0 = 32'hA5C3_961E;
+  logic [31:0]       holes_1 = 32'h5A3C_69E1;
   logic              enable;
   logic              enable_rise;
   logic [15:0]       gain_a;
@@ -105,10 +107,12 @@
     .we          (we),
     .addr        (addr),
     .wdata       (wdata),
-    .rdata       (rdata),
+    .read_data   (rdata),
     .next_eye    (next_eye),
     .idle        (idle),
     .tile_out    (tile_out),
+    .holes_0     (holes_0),
+    .holes_1     (holes_1),
     .enable      (enable),
     .enable_rise (enable_rise),
     .gain_a      (gain_a),
@@ -502,6 +506,8 @@
     shadow[8'h03] = {24'h000DF1, 8'(LANES)};
     shadow[8'h08] = 32'h40;
     shadow[8'h09] = 32'd4;
+    shadow[8'h0A] = holes_0;
+    shadow[8'h0B] = holes_1;
     for (int i = 0; i < 16; i++) begin
       shadow[8'h10 + i] = weights[i];
     end
@@ -778,6 +784,13 @@
 
     // Writes, with reserved bits, clipping and read-only registers
     for (int round = 0; round < 2; round++) begin
+      // hole counters with every bit inverted for the second round
+      if (round == 1) begin
+        holes_0 = ~holes_0;
+        holes_1 = ~holes_1;
+        shadow[8'h0A] = holes_0;
+        shadow[8'h0B] = holes_1;
+      end
       for (int i = 0; i < 34; i++) begin
         index = (i < 32) ? i : (i == 32 ? 8'h40 : 8'hFF);
         value = $urandom;
diff -ruN a/tb/unit/dhf_hole_count_tb.sv b/tb/unit/dhf_hole_count_tb.sv
--- a/tb/unit/dhf_hole_count_tb.sv
+++ b/tb/unit/dhf_hole_count_tb.sv
@@ -0,0 +1,192 @@
+// Unit testbench of the level-0 hole counters (release 1.1)
+`timescale 1ps/1ps
+
+module dhf_hole_count_tb;
+
+  localparam int CLK_HALF_PS = 339;
+  localparam int CYCLES = 6000;
+
+  logic        clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        wr_even_valid = 1'b0;
+  logic [3:0]  wr_even_cover = '0;
+  logic        wr_odd_valid = 1'b0;
+  logic [3:0]  wr_odd_cover = '0;
+  logic        wr_eye = 1'b0;
+  logic [31:0] holes_0;
+  logic [31:0] holes_1;
+
+  always #(CLK_HALF_PS) clk = !clk;
+
+  dhf_hole_count dut (.*);
+
+  int errors = 0;
+  int cycle = 0;
+
+  task automatic fail(input string text);
+    errors++;
+    if (errors <= 10) begin
+      $display("UNIT FAIL: %s (cycle %0d)", text, cycle);
+    end
+  endtask
+
+  // Reference: the holes of the words at an edge reach their counter two edges later
+  logic [31:0] expected [2];
+  int          arriving [3];
+  int          arriving_eye [3];
+  bit          counting = 1'b0;
+
+  function automatic int holes_of(input logic valid, input logic [3:0] coverage);
+    return valid ? 4 - $countones(coverage) : 0;
+  endfunction
+
+  always @(posedge clk) begin
+    cycle++;
+    if (rst) begin
+      expected[0] = '0;
+      expected[1] = '0;
+    end else begin
+      expected[arriving_eye[2]] += 32'(arriving[2]);
+    end
+    arriving[2] = arriving[1];
+    arriving_eye[2] = arriving_eye[1];
+    arriving[1] = holes_of(wr_even_valid, wr_even_cover) + holes_of(wr_odd_valid, wr_odd_cover);
+    arriving_eye[1] = int'(wr_eye);
+  end
+
+  // Checks between the edges
+  int  sums_seen [9];
+  int  wraps [2];
+  logic [31:0] previous [2];
+
+  always @(negedge clk) begin
+    if (counting) begin
+      if (holes_0 !== expected[0] || holes_1 !== expected[1]) begin
+        fail($sformatf("counters %h and %h, expected %h and %h", holes_0, holes_1, expected[0], expected[1]));
+      end
+      for (int eye = 0; eye < 2; eye++) begin
+        if (expected[eye] < previous[eye] && !rst) begin
+          wraps[eye]++;
+        end
+        previous[eye] = expected[eye];
+      end
+    end
+  end
+
+  // Words of the merge's write register. The write register's valid bits are
+  // cleared by the core reset, so no word is offered while rst is high.
+  int hole_rate = 50;
+
+  always @(negedge clk) begin
+    if (rst) begin
+      wr_even_valid <= 1'b0;
+      wr_odd_valid <= 1'b0;
+    end else begin
+      wr_even_valid <= $urandom_range(0, 3) != 0;
+      wr_odd_valid <= $urandom_range(0, 3) != 0;
+      for (int j = 0; j < 4; j++) begin
+        wr_even_cover[j] <= $urandom_range(1, 100) > hole_rate;
+        wr_odd_cover[j] <= $urandom_range(1, 100) > hole_rate;
+      end
+      wr_eye <= $urandom_range(0, 1);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst) begin
+      sums_seen[holes_of(wr_even_valid, wr_even_cover) + holes_of(wr_odd_valid, wr_odd_cover)]++;
+    end
+  end
+
+  // A value deposited into both counters between two edges, and into the reference.
+  // The reference is set in the same step as the force, so that the check at this
+  // falling edge sees both old or both new.
+  logic [31:0] deposit_0;
+  logic [31:0] deposit_1;
+
+  task automatic deposit(input logic [31:0] value_0, input logic [31:0] value_1);
+    @(negedge clk);
+    expected[0] = value_0;
+    expected[1] = value_1;
+    previous[0] = value_0;
+    previous[1] = value_1;
+    deposit_0 = value_0;
+    deposit_1 = value_1;
+    force dut.holes_0 = deposit_0;
+    force dut.holes_1 = deposit_1;
+    #1;
+    release dut.holes_0;
+    release dut.holes_1;
+  endtask
+
+  task automatic core_reset(input int cycles);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (cycles) @(negedge clk);
+    rst = 1'b0;
+  endtask
+
+  int seed = 1;
+
+  initial begin
+    if ($value$plusargs("seed=%d", seed)) begin
+    end
+    void'($urandom(seed));
+    arriving = '{0, 0, 0};
+    arriving_eye = '{0, 0, 0};
+    previous = '{32'd0, 32'd0};
+
+    // Counters clear
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    counting = 1'b1;
+    repeat (CYCLES / 4) @(negedge clk);
+    if (expected[0] == 0 || expected[1] == 0) begin
+      fail("no holes counted in one of the eyes");
+    end
+
+    // Core reset with both counters in use
+    core_reset(5);
+    if (holes_0 !== '0 || holes_1 !== '0) begin
+      fail("counters not cleared by the core reset");
+    end
+    repeat (CYCLES / 4) @(negedge clk);
+
+    // Wrap of both counters, at two densities of holes
+    deposit(32'hFFFF_FF00, 32'hFFFF_FFF9);
+    repeat (CYCLES / 4) @(negedge clk);
+    hole_rate = 100;
+    deposit(32'hFFFF_FFFE, 32'h7FFF_FFF0);
+    repeat (CYCLES / 4) @(negedge clk);
+    if (wraps[0] < 2 || wraps[1] < 1) begin
+      fail($sformatf("counters wrapped %0d and %0d times", wraps[0], wraps[1]));
+    end
+    if (expected[1] < 32'h8000_0000) begin
+      fail("eye 1 counter did not pass bit 31");
+    end
+
+    // Every count from 0 to 8 was offered
+    for (int n = 0; n < 9; n++) begin
+      if (sums_seen[n] == 0) begin
+        fail($sformatf("no cycle with %0d holes", n));
+      end
+    end
+
+    $display("counters %h and %h, wrapped %0d and %0d times", holes_0, holes_1, wraps[0], wraps[1]);
+    if (errors == 0) begin
+      $display("UNIT PASS");
+    end else begin
+      $display("UNIT FAIL: %0d errors", errors);
+      $fatal(1);
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #10ms;
+    $display("UNIT FAIL: watchdog");
+    $fatal(1);
+  end
+
+endmodule
diff -ruN a/tb/unit/dhf_scatter_merge_tb.sv b/tb/unit/dhf_scatter_merge_tb.sv
--- a/tb/unit/dhf_scatter_merge_tb.sv
+++ b/tb/unit/dhf_scatter_merge_tb.sv
@@ -36,6 +36,8 @@
   logic         fe_start;
   logic         fe_done;
   logic         fe_idle;
+  logic         next_eye = 1'b0;
+  logic         wr_eye;
   logic         wr_even_valid;
   logic [4:0]   wr_even_row;
   logic [1:0]   wr_even_word;
@@ -115,6 +117,7 @@
     .fe_done       (fe_done),
     .fe_idle       (fe_idle),
     .threshold     (threshold),
+    .next_eye      (next_eye),
     .slot_a        (slot[0]),
     .slot_b        (slot[1]),
     .wr_even_valid (wr_even_valid),
@@ -124,7 +127,8 @@
     .wr_odd_valid  (wr_odd_valid),
     .wr_odd_row    (wr_odd_row),
     .wr_odd_word   (wr_odd_word),
-    .wr_odd_data   (wr_odd_data)
+    .wr_odd_data   (wr_odd_data),
+    .wr_eye        (wr_eye)
   );
 
   // tile contents and settings
@@ -311,8 +315,16 @@
     threshold <= limit[started < TILES ? started : 0];
   end
 
-  // sequencer model: no start for a while after each start
+  // sequencer model: no start for a while after each start, and an eye that may
+  // change in any cycle, from a generator of its own so that the stimulus stays as it was
   int closed = 12;
+  logic [15:0] eye_pattern = 16'hACE1;
+  logic        tile_eye [TILES];
+
+  always @(negedge clk) begin
+    eye_pattern <= {eye_pattern[14:0], eye_pattern[15] ^ eye_pattern[13] ^ eye_pattern[12] ^ eye_pattern[10]};
+    next_eye <= eye_pattern[0];
+  end
 
   always @(negedge clk) begin
     if (closed > 0) begin
@@ -350,6 +362,10 @@
     if (data !== expected[write_tile][row][w]) begin
       fail($sformatf("tile %0d row %0d word %0d: %h, expected %h", write_tile, row, w, data, expected[write_tile][row][w]));
     end
+    if (wr_eye !== tile_eye[write_tile]) begin
+      fail($sformatf("tile %0d row %0d word %0d written with eye %b, the tile has eye %b", write_tile, row, w, wr_eye,
+                     tile_eye[write_tile]));
+    end
   endtask
 
   always @(posedge clk) begin
@@ -374,6 +390,9 @@
         if (!fe_open) begin
           fail("tile start while closed");
         end
+        if (started < TILES) begin
+          tile_eye[started] = next_eye;
+        end
         started++;
         closed = $urandom_range(0, 40);
       end
diff -ruN a/tb/unit/mutants/1.sed b/tb/unit/mutants/1.sed
--- a/tb/unit/mutants/1.sed
+++ b/tb/unit/mutants/1.sed
@@ -0,0 +1,2 @@
+# Carry term of the levels 2 to 5 engine's red product tree, level 3 group 1, with bit 9 of its third row inverted
+319s/(tree\[l\]\[3\*g\] & tree\[l\]\[3\*g+2\])/(tree[l][3*g] \& (tree[l][3*g+2] ^ ((!LEVEL_ZERO \&\& t == 2 \&\& l == 3 \&\& g == 1) ? SUM_BITS'(1) << 9 : '0)))/
diff -ruN a/tb/unit/mutants/24.sed b/tb/unit/mutants/24.sed
--- a/tb/unit/mutants/24.sed
+++ b/tb/unit/mutants/24.sed
@@ -0,0 +1,2 @@
+# Hole word of the levels 2 to 5 engine with depth bit 8 set
+412s/parent = '0;/parent = LEVEL_ZERO ? 49'd0 : 49'd1 << 38;/
diff -ruN a/tb/unit/mutants.mk b/tb/unit/mutants.mk
--- a/tb/unit/mutants.mk
+++ b/tb/unit/mutants.mk
@@ -23,9 +23,11 @@
 merge_rtl   := dhf_clock_gate.sv dhf_cam_in.sv dhf_warp.sv dhf_scatter.sv dhf_fe_pace.sv dhf_merge.sv
 merge_files := sim/ICGx1_ASAP7_75t_L.v tb/unit/dhf_scatter_merge_tb.sv
 
-# Mutants of the sign-off draw: the source that tb/unit/mutants/NUMBER.sed edits, and the bench that must fail
-MUTANTS    := 23 94 100 104
-mutant_23  := dhf_pull_parent.sv pull
+# Mutants of the sign-off draw: the source that tb/unit/mutants/NUMBER.sed edits, and the bench that must fail.
+# The numbers are those of release 1.1's draw, in which release 1.0's mutant 23 is 24.
+MUTANTS    := 1 24 94 100 104
+mutant_1   := dhf_pull_parent.sv pull
+mutant_24  := dhf_pull_parent.sv pull
 mutant_94  := dhf_fe_pace.sv merge
 mutant_100 := dhf_pull_parent.sv quad
 mutant_104 := dhf_pull_stream.sv pull
