diff -ruN a/tb/dhf_tb.sv b/tb/dhf_tb.sv
--- a/tb/dhf_tb.sv
+++ b/tb/dhf_tb.sv
@@ -1,5 +1,6 @@
 // Top-level testbench of dhf, checked beat by beat against the reference model
 // Release 1.1: HOLES_0 and HOLES_1 against the model's level-0 holes
+// Release 1.4: TILES_OUT read and cleared by its writes, with WRAPPED in bit 16
 `timescale 1ns/1ps
 
 import dhf_model_pkg::*;
@@ -176,6 +177,20 @@
   localparam int CFG_ACK_LOW = 5;
   localparam int CFG_FRONT_END_HELD = 7;
 
+  // Register access and tile count timing, in edges
+  // A request raised after a cfg_clk falling edge is taken at the next rising edge (C0)
+  localparam int TAKE_AFTER_REQUEST = 1;
+  // ack_synced blocks a take until two cfg_clk edges after the one at which reg_ack is seen
+  localparam int TAKE_AFTER_ACK = 2;
+  // cfg_rst_n synchronizer (2), stretch count (4) and the cfg_rst register keep the front end from taking
+  localparam int TAKE_AFTER_CFG_RESET = 8;
+  // req_level through the core synchronizer (2) and access_pending (1), performed at the next core edge
+  localparam int PERFORM_AFTER_TAKE = 4;
+  // ack_level rises 5 core edges after C0, inside the first cfg_clk cycle, then its synchronizer and reg_ack
+  localparam int ACK_SEEN_AFTER_TAKE = 4;
+  // tile_out is the push unit's registered done, which the last eye beat sets
+  localparam int COUNT_AFTER_LAST_BEAT = 1;
+
   // dut ports
   logic clk;
   logic rst_n;
@@ -227,6 +242,7 @@
 
   // run settings
   string test_name;
+  string then_name;
   real period_ns;
   real cfg_period_ns;
   real cfg_phase_ns;
@@ -270,6 +286,8 @@
   logic eye_valid_last;
   logic eye_ready_last;
   logic [239:0] eye_data_last;
+  bit hold_last_beat;
+  longint last_beat_release;
 
   // scoreboard
   eye_tile_t expected_ring [RING];
@@ -309,6 +327,16 @@
   longint core_edge_at_cfg_edge [$];
   int holes_reads;
 
+  // TILES_OUT. The core edges at which the tiles since the last core reset were counted,
+  // and how many of them the writes of TILES_OUT have returned.
+  longint tile_count_edges [$];
+  int tiles_taken;
+  longint tiles_returned;
+  int tiles_out_writes;
+  int tiles_out_meets;
+  int tiles_out_exact_reads;
+  longint tiles_out_phase;
+
   // register shadow of acknowledged writes
   logic [31:0] shadow [256];
   bit en_known_zero;
@@ -331,6 +359,8 @@
   real last_ack_time;
   real last_req_time;
   bit last_request_clean;
+  longint last_take_edge;
+  bit last_take_known;
   logic reg_ack_last;
   int reg_accesses;
 
@@ -470,6 +500,7 @@
       tiles_out++;
       tiles_out_total++;
       last_beat_cycle.push_back(cycle + 1);
+      tile_count_edges.push_back(cycle + 1 + COUNT_AFTER_LAST_BEAT);
     end
   endfunction
 
@@ -559,6 +590,9 @@
     flush_pending = 0;
     clear_holes();
     mark_holes();
+    tile_count_edges.delete();
+    tiles_taken = 0;
+    tiles_returned = 0;
   endfunction
 
   function automatic bit core_ports_forced_low(longint edge_index);
@@ -659,6 +693,8 @@
     // eye sink
     if (edge_index >= eye_block_from && edge_index < eye_block_until)
       eye_ready_q <= 1'b0;
+    else if (hold_last_beat && eye_beat == BEATS - 1 && edge_index + 1 != last_beat_release)
+      eye_ready_q <= 1'b0;
     else
       eye_ready_q <= random_below(100) >= eye_ready_low_pct;
 
@@ -710,6 +746,7 @@
     longint ack_edge;
     longint earliest;
     longint latest;
+    longint previous_ack_edge;
     bit clean;
     int core_resets_before;
     int cfg_resets_before;
@@ -717,6 +754,7 @@
     read_data = '0;
     core_resets_before = core_resets;
     cfg_resets_before = cfg_resets;
+    previous_ack_edge = last_ack_edge;
 
     if (!at_once)
       @(negedge cfg_clk);
@@ -747,7 +785,7 @@
     ack_edge = cfg_cycle + 1;
     if (acked) begin
       read_data = reg_rdata;
-      if (write && read_data != '0)
+      if (write && address != REG_TILES_OUT && read_data != '0)
         bench_fail($sformatf("write of register 0x%02h returned reg_rdata %h", address, read_data));
       if (write) begin
         shadow[address] = stored_value(address, data);
@@ -780,6 +818,15 @@
                              ack_edge - request_edge));
     end
     last_request_clean = core_resets == core_resets_before && cfg_resets == cfg_resets_before;
+
+    // The take edge is exact when no reset came during the access and the core is well out of reset
+    last_take_edge = request_edge + TAKE_AFTER_REQUEST;
+    if (previous_ack_edge + TAKE_AFTER_ACK > last_take_edge)
+      last_take_edge = previous_ack_edge + TAKE_AFTER_ACK;
+    if (cfg_rise_edge + TAKE_AFTER_CFG_RESET > last_take_edge)
+      last_take_edge = cfg_rise_edge + TAKE_AFTER_CFG_RESET;
+    last_take_known = core_resets == core_resets_before && cfg_resets == cfg_resets_before && rst_n &&
+                      last_req_time > rst_rise_time + (CORE_PORTS_HELD + 4) * period_ns;
     last_req_edge = request_edge;
     last_ack_edge = ack_edge;
     reg_accesses++;
@@ -806,7 +853,7 @@
     logic [31:0] expected;
     reg_read(address, data);
     if (address == REG_ID)
-      expected = {24'h000DF1, 8'(lanes)};
+      expected = {24'h000DF2, 8'(lanes)};
     else
       expected = shadow[address];
     if (data !== expected)
@@ -832,7 +879,7 @@
         check_holes_read(addresses[i] == REG_HOLES_1, data, least, most);
         continue;
       end
-      expected = addresses[i] == REG_ID ? {24'h000DF1, 8'(lanes)} : shadow[addresses[i]];
+      expected = addresses[i] == REG_ID ? {24'h000DF2, 8'(lanes)} : shadow[addresses[i]];
       if (!acked || data !== expected)
         bench_fail($sformatf("register 0x%02h read %h, expected %h", addresses[i], data, expected));
     end
@@ -848,13 +895,103 @@
       bench_fail($sformatf("STATUS.IDLE reads %0d, expected %0d", data[0], expect_idle));
   endtask
 
-  task automatic check_tiles_out();
-    logic [31:0] data;
+  // TILES_OUT
+
+  function automatic int tiles_counted_before(longint core_edge);
+    int count;
+    count = 0;
+    foreach (tile_count_edges[i])
+      if (tile_count_edges[i] < core_edge)
+        count++;
+    return count;
+  endfunction
+
+  function automatic logic [31:0] tiles_out_value(int tiles);
+    return {15'd0, tiles > 65535, 16'(tiles)};
+  endfunction
+
+  // Core edge at which the last access was performed, when its take edge is known
+  function automatic longint last_access_edge();
+    if (last_ack_edge != last_take_edge + ACK_SEEN_AFTER_TAKE)
+      bench_fail($sformatf("bench: reg_ack seen %0d cfg_clk edges after the take edge, expected %0d",
+                           last_ack_edge - last_take_edge, ACK_SEEN_AFTER_TAKE));
+    return core_edge_at_cfg_edge[last_take_edge - 1] + PERFORM_AFTER_TAKE;
+  endfunction
+
+  // Exact when the core edge of the read is known, else between the tiles that had left
+  // when it was asked for and those that had left when reg_ack came
+  task automatic read_tiles_out(output logic [31:0] data);
     int earlier;
+    logic [31:0] expected;
     earlier = tiles_out;
     reg_read(REG_TILES_OUT, data);
-    if (data[31:16] != 0 || data[15:0] < 16'(earlier) || data[15:0] > 16'(tiles_out))
-      bench_fail($sformatf("TILES_OUT reads %0d, expected %0d", data, tiles_out));
+    if (last_take_known) begin
+      longint performed;
+      performed = last_access_edge();
+      expected = tiles_out_value(tiles_counted_before(performed) - tiles_taken);
+      if (data !== expected)
+        bench_fail($sformatf("TILES_OUT reads %h, expected %h (read at core edge %0d)", data, expected, performed));
+      tiles_out_exact_reads++;
+    end else if (data[31:16] != 0 || data[15:0] < 16'(earlier - tiles_taken) ||
+                 data[15:0] > 16'(tiles_out - tiles_taken)) begin
+      bench_fail($sformatf("TILES_OUT reads %0d, expected %0d to %0d", data, earlier - tiles_taken,
+                           tiles_out - tiles_taken));
+    end
+  endtask
+
+  task automatic check_tiles_out();
+    logic [31:0] data;
+    read_tiles_out(data);
+  endtask
+
+  // A write returns the tiles counted before the core edge at which it is performed and
+  // clears the counter at that edge, so a tile counted at the same edge stays in it.
+  task automatic write_tiles_out(input logic [31:0] data, output logic [31:0] returned, output bit met);
+    bit acked;
+    longint performed;
+    logic [31:0] expected;
+    int counted;
+    reg_access(1, REG_TILES_OUT, data, returned, acked);
+    if (!acked)
+      bench_fail("bench: TILES_OUT write withdrawn");
+    met = 0;
+    if (last_take_known) begin
+      performed = last_access_edge();
+      counted = tiles_counted_before(performed);
+      foreach (tile_count_edges[i])
+        if (tile_count_edges[i] == performed)
+          met = 1;
+      tiles_out_phase = -1;
+      foreach (tile_count_edges[i])
+        if (tile_count_edges[i] <= performed)
+          tiles_out_phase = performed - tile_count_edges[i];
+    end else begin
+      // Near a core reset the core edge is not known, which only an empty counter allows
+      performed = -1;
+      counted = tile_count_edges.size();
+      if (counted != tiles_taken)
+        bench_fail("bench: TILES_OUT written near a core reset with tiles in the counter");
+      tiles_out_phase = -1;
+    end
+    expected = tiles_out_value(counted - tiles_taken);
+    if (returned !== expected)
+      bench_fail($sformatf("TILES_OUT write returned %h, expected %h (written at core edge %0d%s)", returned,
+                           expected, performed, met ? ", with a tile counted there" : ""));
+    tiles_returned += longint'(returned[15:0]) + (returned[16] ? 65536 : 0);
+    tiles_taken = counted;
+    tiles_out_writes++;
+    if (met)
+      tiles_out_meets++;
+  endtask
+
+  // Each tile since the last core reset is in exactly one value that a write returned, or
+  // still in the counter
+  task automatic check_tiles_conserved();
+    logic [31:0] data;
+    read_tiles_out(data);
+    if (tiles_returned + longint'(data[15:0]) != longint'(tiles_out))
+      bench_fail($sformatf("TILES_OUT writes returned %0d tiles and it reads %0d, but %0d tiles left the eye port",
+                           tiles_returned, data[15:0], tiles_out));
   endtask
 
   // HOLES_0 and HOLES_1
@@ -1347,7 +1484,7 @@
     fork
       begin
         reg_access(0, REG_ID, '0, data, acked, 1);
-        if (data !== {24'h000DF1, 8'(lanes)})
+        if (data !== {24'h000DF2, 8'(lanes)})
           bench_fail("read held through a configuration reset returned wrong data");
       end
       begin
@@ -1515,7 +1652,7 @@
     repeat (3) @(negedge cfg_clk);
     cfg_reset_release();
     reg_access(0, REG_ID, '0, data, acked);
-    if (data !== {24'h000DF1, 8'(lanes)})
+    if (data !== {24'h000DF2, 8'(lanes)})
       bench_fail($sformatf("first read after a configuration reset returned %h", data));
     if (last_req_edge != cfg_rise_edge + 1 || !(last_ack_edge - cfg_rise_edge inside {12, 13}))
       bench_fail($sformatf("first request after a configuration reset acknowledged at edge %0d after release",
@@ -1593,6 +1730,14 @@
     reg_write(REG_BG_TABLE + 8'd7, 32'd64);
     reg_write(REG_HOLES_0, 32'hFFFF_FFFF);
     reg_write(REG_HOLES_1, 32'h0000_0001);
+    begin
+      logic [31:0] returned;
+      bit met;
+      write_tiles_out(32'hFFFF_FFFF, returned, met);
+      if (returned !== 32'(tiles))
+        bench_fail($sformatf("TILES_OUT write returned %h after %0d tiles", returned, tiles));
+      check_tiles_out();
+    end
     reg_write(8'h20, 32'hFFFF_FFFF);
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
@@ -1879,6 +2024,143 @@
     $display("holes after the core reset: eye 0 %0d, eye 1 %0d", holes_least[0], holes_least[1]);
   endtask
 
+  // Wait until a delay after the last tile end, or after the next one if that time has passed
+  task automatic wait_after_tile_end(input int delay);
+    longint target;
+    if (last_beat_cycle.size() == 0 || cycle >= last_beat_cycle[$] + delay)
+      wait_tiles_out(tiles_out + 1, 2000);
+    target = last_beat_cycle[$] + delay;
+    while (cycle < target)
+      @(negedge clk);
+  endtask
+
+  // TILES_OUT written, then read back
+  task automatic clear_and_read(input logic [31:0] data);
+    logic [31:0] returned;
+    logic [31:0] read_back;
+    bit met;
+    write_tiles_out(data, returned, met);
+    read_tiles_out(read_back);
+  endtask
+
+  // The last eye beat of the tile in push is held until a TILES_OUT access is taken, then
+  // released so that its count falls offset core edges after the edge of the access.
+  // Offsets from -1 on can be reached, because the take edge is known 3 core edges ahead.
+  task automatic access_at_last_beat(input bit write, input int offset);
+    logic [31:0] data;
+    bit met;
+    longint take_edge;
+    int waited;
+    waited = 0;
+    while (!(eye_beat == BEATS - 1 && eye_valid_last && !eye_ready_q)) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 4000)
+        bench_fail("bench: no last eye beat to hold");
+    end
+    fork
+      if (write)
+        write_tiles_out(32'(test_random(32'h7fffffff)), data, met);
+      else
+        read_tiles_out(data);
+      begin
+        @(negedge cfg_clk);
+        take_edge = cfg_cycle + TAKE_AFTER_REQUEST;
+        @(posedge cfg_clk);
+        last_beat_release = cycle + PERFORM_AFTER_TAKE - COUNT_AFTER_LAST_BEAT + offset;
+      end
+    join
+    if (last_take_edge != take_edge)
+      bench_fail("bench: TILES_OUT access not taken at the planned edge");
+    if (write && met != (offset == 0))
+      bench_fail($sformatf("bench: last eye beat released at offset %0d, but the write %s a count", offset,
+                           met ? "met" : "did not meet"));
+  endtask
+
+  // Release 1.4: writes of TILES_OUT at every phase against the tile ends in mid-traffic,
+  // with reads between them, and each reset alone
+  task automatic test_tiles_clear();
+    logic [31:0] returned;
+    bit met;
+    bit phases_seen [longint];
+    longint first_phase;
+    longint last_phase;
+    longint rise_cfg_cycle;
+    int offsets [7] = '{0, -1, 1, 2, 0, -1, 0};
+    write_scene_settings();
+    plan_tiles(40, KIND_SCENE, 25);
+    enable();
+
+    // counter cleared before the first tile leaves
+    wait_cycles(100);
+    clear_and_read(32'h0);
+
+    // Writes at delays swept over the tile period, two to a tile, each followed by a read
+    for (int i = 0; i < 16; i++) begin
+      wait_after_tile_end(12 * (i / 2) + 96 * (i % 2));
+      write_tiles_out(i % 2 == 0 ? 32'hFFFF_FFFF : 32'(i), returned, met);
+      if (tiles_out_phase >= 0)
+        phases_seen[tiles_out_phase] = 1;
+      check_tiles_out();
+    end
+    void'(phases_seen.first(first_phase));
+    void'(phases_seen.last(last_phase));
+    $display("TILES_OUT written at %0d phases, %0d to %0d core cycles after a count", phases_seen.num(),
+             first_phase, last_phase);
+
+    // counts just before, at and just after the core edge of the access
+    hold_last_beat = 1;
+    wait_cycles(2);
+    foreach (offsets[i]) begin
+      access_at_last_beat(1, offsets[i]);
+      check_tiles_out();
+    end
+    access_at_last_beat(0, 0);
+    access_at_last_beat(0, -1);
+    hold_last_beat = 0;
+    disable_and_drain();
+    check_tiles_conserved();
+
+    // core reset alone in mid-traffic, then TILES_OUT written in the first cfg_clk cycle after it
+    enable();
+    wait_tiles_out(tiles_out + 2, 4000);
+    check_tiles_out();
+    wait_tiles_out(tiles_out + 1, 2000);
+    core_reset(20);
+    rise_cfg_cycle = cfg_cycle;
+    write_tiles_out(32'hFFFF_FFFF, returned, met);
+    if (last_req_edge > rise_cfg_cycle + 1)
+      bench_fail("bench: TILES_OUT write not raised in the first cycle after the core reset");
+    if (returned !== '0)
+      bench_fail($sformatf("TILES_OUT write just after a core reset returned %h", returned));
+    check_tiles_out();
+
+    // configuration reset alone in mid-traffic, then TILES_OUT written in the first cycle after it
+    write_scene_settings();
+    enable();
+    wait_tiles_out(3, 4000);
+    wait_beat(0, cam_started[0], 50);
+    cfg_reset_assert();
+    repeat (3) @(negedge cfg_clk);
+    cfg_reset_release();
+    write_tiles_out(32'h0, returned, met);
+    if (last_req_edge != cfg_rise_edge + 1)
+      bench_fail("bench: TILES_OUT write not raised in the first cycle after the configuration reset");
+    if (returned == '0)
+      bench_fail("bench: no tile counted across the configuration reset");
+    check_tiles_out();
+
+    // more writes, then the block drains
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(70 + 37 * i);
+      clear_and_read(32'h5A5A_0000 + 32'(i));
+    end
+    disable_and_drain();
+    check_tiles_conserved();
+    if (tiles_out_meets == 0)
+      bench_fail("no TILES_OUT write met a count in its own core cycle");
+  endtask
+
   // run
   initial begin
     logic [31:0] id;
@@ -1924,6 +2206,15 @@
     clear_holes();
     holes_marks.push_back('{0, 32'd0, 32'd0, 32'd0, 32'd0});
     holes_reads = 0;
+    tile_count_edges.delete();
+    tiles_taken = 0;
+    tiles_returned = 0;
+    tiles_out_writes = 0;
+    tiles_out_meets = 0;
+    tiles_out_exact_reads = 0;
+    tiles_out_phase = -1;
+    hold_last_beat = 0;
+    last_beat_release = -1;
     reset_shadow();
     en_known_zero = 1;
     checks_armed = 0;
@@ -1941,6 +2232,8 @@
     last_ack_time = 0;
     last_req_time = 0;
     last_request_clean = 0;
+    last_take_edge = -100;
+    last_take_known = 0;
     reg_ack_last = 1'b0;
     reg_accesses = 0;
     lanes = 0;
@@ -2005,7 +2298,7 @@
 
     // lanes
     reg_read(REG_ID, id);
-    if (id[31:8] != 24'h000DF1 || id[7:0] < 5 || id[7:0] > 8)
+    if (id[31:8] != 24'h000DF2 || id[7:0] < 5 || id[7:0] > 8)
       bench_fail($sformatf("ID reads %h", id));
     lanes = int'(id[7:0]);
     $display("FIGURE lanes %0d", lanes);
@@ -2024,9 +2317,19 @@
       "enable_clear": test_enable_clear();
       "gaps": test_gaps();
       "holes": test_holes();
+      "tiles_clear": test_tiles_clear();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // A second test in the same run, since the bench has at most twelve runs
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_cycles(50);
+      case (then_name)
+        "tiles_clear": test_tiles_clear();
+        default: bench_fail($sformatf("unknown test %s", then_name));
+      endcase
+    end
+
     // nothing left behind
     wait_cycles(50);
     if (ring_head != ring_tail || eye_beat != 0)
@@ -2034,10 +2337,13 @@
     if (mismatches_total != 0)
       bench_fail("wrong eye pixels");
     check_holes_idle();
+    check_tiles_conserved();
     $display("%0d tiles, %0d eye beats checked, %0d register accesses, %0d core cycles",
              tiles_out_total, eye_beats_total, reg_accesses, cycle);
     $display("%0d hole counter reads, %0d and %0d holes since the last core reset", holes_reads, holes_least[0],
              holes_least[1]);
+    $display("%0d TILES_OUT writes, %0d of them with a tile counted in their own core cycle, %0d exact reads",
+             tiles_out_writes, tiles_out_meets, tiles_out_exact_reads);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/unit/dhf_ctrl_tb.sv b/tb/unit/dhf_ctrl_tb.sv
--- a/tb/unit/dhf_ctrl_tb.sv
+++ b/tb/unit/dhf_ctrl_tb.sv
@@ -236,7 +236,11 @@
   end
 
   assign eye_idle = !push_running && !push_done;
-  assign tile_out = push_done;
+
+  // Tile counts of the push stand-in, and single counts placed by the TILES_OUT tests
+  logic tile_pulse = 1'b0;
+
+  assign tile_out = push_done || tile_pulse;
 
   // Tile scoreboard
   typedef struct {
@@ -457,8 +461,11 @@
   endtask
 
   task automatic reg_write(input logic [7:0] index, input logic [31:0] value);
-    logic [31:0] ignored;
-    reg_access(1'b1, index, value, ignored);
+    logic [31:0] result;
+    reg_access(1'b1, index, value, result);
+    if (index != 8'h02 && result !== '0) begin
+      fail($sformatf("write of register 0x%02h returned 0x%08h", index, result));
+    end
   endtask
 
   task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
@@ -503,7 +510,7 @@
       shadow[i] = '0;
     end
     shadow[8'h01] = 32'd1;
-    shadow[8'h03] = {24'h000DF1, 8'(LANES)};
+    shadow[8'h03] = {24'h000DF2, 8'(LANES)};
     shadow[8'h08] = 32'h40;
     shadow[8'h09] = 32'd4;
     shadow[8'h0A] = holes_0;
@@ -759,6 +766,82 @@
     expect_eye = 0;
   endtask
 
+  // TILES_OUT against single tile counts
+  // The counter is deposited between edges. Once released it keeps the forced value until
+  // its own next assignment. A force takes static variables only.
+  logic [15:0] deposit_count;
+  logic        deposit_wrapped;
+
+  task automatic deposit_tiles_out(input logic wrapped, input logic [15:0] count);
+    @(negedge clk);
+    deposit_count = count;
+    deposit_wrapped = wrapped;
+    force u_regs.tiles_out_count = deposit_count;
+    force u_regs.tiles_out_wrapped = deposit_wrapped;
+    #1;
+    release u_regs.tiles_out_count;
+    release u_regs.tiles_out_wrapped;
+  endtask
+
+  task automatic count_tile();
+    @(negedge clk);
+    tile_pulse = 1'b1;
+    @(negedge clk);
+    tile_pulse = 1'b0;
+  endtask
+
+  // An access of TILES_OUT with one tile counted offset edges after the core edge that
+  // performs it (-1, 0 or 1), or with none for any other offset. The port's start is high
+  // one cycle before its access output.
+  int tiles_out_meets = 0;
+
+  always @(posedge clk) begin
+    if (access && we && addr == 8'h02 && tile_out) begin
+      tiles_out_meets++;
+    end
+  end
+
+  task automatic tiles_out_access(input bit write, input int offset, input logic [31:0] value,
+                                  output logic [31:0] result);
+    int meets_before = tiles_out_meets;
+    fork
+      reg_access(write, 8'h02, value, result);
+      if (offset >= -1 && offset <= 1) begin
+        @(negedge clk);
+        while (u_reg_port.start !== 1'b1) begin
+          @(negedge clk);
+        end
+        repeat (offset + 1) @(negedge clk);
+        tile_pulse = 1'b1;
+        @(negedge clk);
+        tile_pulse = 1'b0;
+      end
+    join
+    if (write && (tiles_out_meets != meets_before) != (offset == 0)) begin
+      fail($sformatf("TILES_OUT write with a count at offset %0d %s a count", offset,
+                     tiles_out_meets != meets_before ? "met" : "did not meet"));
+    end
+  endtask
+
+  task automatic tiles_out_write(input logic [31:0] value, input int offset, input logic [31:0] returned,
+                                 input logic [31:0] after);
+    logic [31:0] result;
+    tiles_out_access(1'b1, offset, value, result);
+    if (result !== returned) begin
+      fail($sformatf("TILES_OUT write (count at %0d) returned 0x%08h, expected 0x%08h", offset, result, returned));
+    end
+    reg_check(8'h02, after);
+  endtask
+
+  task automatic tiles_out_read(input int offset, input logic [31:0] returned, input logic [31:0] after);
+    logic [31:0] result;
+    tiles_out_access(1'b0, offset, '0, result);
+    if (result !== returned) begin
+      fail($sformatf("TILES_OUT read (count at %0d) returned 0x%08h, expected 0x%08h", offset, result, returned));
+    end
+    reg_check(8'h02, after);
+  endtask
+
   // Test sequence
   initial begin
     logic [31:0] value;
@@ -803,7 +886,11 @@
         if (index[7:4] == 4'h1 && i % 3 == 1) begin
           value[31:7] = '0;
         end
-        reg_write(8'(index), value);
+        if (index == 8'h02) begin
+          tiles_out_write(value, 2, shadow[8'h02], '0);
+        end else begin
+          reg_write(8'(index), value);
+        end
         if (writable(8'(index))) begin
           shadow[index] = masked(8'(index), value);
         end
@@ -1050,6 +1137,76 @@
       wait_cfg(4);
     end
 
+    // TILES_OUT read and clear
+    // Offset 2 places no count. A write returns bits 16:0 as they stood and clears them
+    // first, so a tile counted at its own edge is left in the cleared counter.
+    deposit_tiles_out(1'b0, 16'h1234);
+    reg_check(8'h02, 32'h0000_1234);
+    reg_check(8'h02, 32'h0000_1234);
+    tiles_out_write(32'hFFFF_FFFF, 2, 32'h0000_1234, 32'h0000_0000);
+    repeat (3) count_tile();
+    reg_check(8'h02, 32'h0000_0003);
+    tiles_out_read(0, 32'h0000_0003, 32'h0000_0004);
+    tiles_out_read(-1, 32'h0000_0005, 32'h0000_0005);
+    tiles_out_read(1, 32'h0000_0005, 32'h0000_0006);
+    tiles_out_write(32'h0001_0002, 0, 32'h0000_0006, 32'h0000_0001);
+    tiles_out_write(32'h0000_0000, -1, 32'h0000_0002, 32'h0000_0000);
+    tiles_out_write(32'h8000_0000, 1, 32'h0000_0000, 32'h0000_0001);
+
+    // WRAPPED, set by the count from 0xFFFF to 0 and held through later counts and reads
+    deposit_tiles_out(1'b0, 16'hFFFE);
+    count_tile();
+    reg_check(8'h02, 32'h0000_FFFF);
+    count_tile();
+    reg_check(8'h02, 32'h0001_0000);
+    repeat (2) count_tile();
+    reg_check(8'h02, 32'h0001_0002);
+    tiles_out_read(0, 32'h0001_0002, 32'h0001_0003);
+
+    // kept by a configuration reset, cleared by the next write
+    @(posedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    count_tile();
+    wait_cfg(3);
+    cfg_rst_n = 1'b1;
+    wait (u_reg_port.cfg_rst === 1'b1);
+    while (u_reg_port.cfg_rst !== 1'b0) begin
+      @(posedge cfg_clk);
+      #1;
+    end
+    reg_check(8'h02, 32'h0001_0004);
+    tiles_out_write(32'h0000_0001, 2, 32'h0001_0004, 32'h0000_0000);
+    count_tile();
+    reg_check(8'h02, 32'h0000_0001);
+
+    // a write in the cycle after the wrap, in the wrap's cycle and in the cycle before
+    deposit_tiles_out(1'b0, 16'hFFFF);
+    tiles_out_write(32'h0000_0000, -1, 32'h0001_0000, 32'h0000_0000);
+    deposit_tiles_out(1'b0, 16'hFFFF);
+    tiles_out_write(32'hFFFF_FFFF, 0, 32'h0000_FFFF, 32'h0000_0001);
+    deposit_tiles_out(1'b0, 16'hFFFF);
+    tiles_out_write(32'h0000_0002, 1, 32'h0000_FFFF, 32'h0000_0001);
+    deposit_tiles_out(1'b1, 16'hFFFF);
+    tiles_out_write(32'h0000_0000, 0, 32'h0001_FFFF, 32'h0000_0001);
+    deposit_tiles_out(1'b1, 16'h0007);
+    tiles_out_write(32'h0000_0000, 2, 32'h0001_0007, 32'h0000_0000);
+
+    // a read in the wrap's cycle sees the count before it
+    deposit_tiles_out(1'b0, 16'hFFFF);
+    tiles_out_read(0, 32'h0000_FFFF, 32'h0001_0000);
+
+    // cleared by the core reset
+    deposit_tiles_out(1'b1, 16'h00AB);
+    reg_check(8'h02, 32'h0001_00AB);
+    rst_n = 1'b0;
+    wait_clk(3);
+    rst_n = 1'b1;
+    wait (rst[REGS] === 1'b1);
+    wait (rst[REGS] === 1'b0);
+    reg_check(8'h02, 32'h0000_0000);
+    reg_check(8'h03, {24'h000DF2, 8'(LANES)});
+    $display("TILES_OUT writes with a count in their own cycle: %0d", tiles_out_meets);
+
     // Tiles again after a core reset
     scatter_min = 20;
     scatter_max = 40;
