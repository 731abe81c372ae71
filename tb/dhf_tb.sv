// Top-level testbench of dhf, checked beat by beat against the reference model
`timescale 1ns/1ps

import dhf_model_pkg::*;

// tile kinds
localparam int KIND_SCENE = 0;
localparam int KIND_INVISIBLE = 1;
localparam int KIND_WARP_EDGES = 2;
localparam int KIND_EXTREME = 3;
localparam int KIND_FULL = 4;
localparam int KIND_MERGE = 5;
localparam int KIND_SPARSE = 6;
localparam int KIND_LATTICE_LOW = 7;
localparam int KIND_LATTICE_HIGH = 8;

// Source pixels of the planned tiles, a pure function of kind, seed and position
class tile_source;

  static function automatic int unsigned mix(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  static function automatic int unsigned hash4(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return mix(a ^ mix(b + 32'h9e3779b9 * mix(c + 32'h85ebca6b * mix(d + 32'h27d4eb2f))));
  endfunction

  static function automatic int clamp_depth(int depth);
    if (depth < 0)
      return 0;
    if (depth > 4095)
      return 4095;
    return depth;
  endfunction

  static function automatic source_t scene_pixel(int camera, int unsigned seed, int row, int s);
    int unsigned h;
    int depth;
    int r;
    int g;
    int b;
    h = hash4(seed, camera, row, s);

    // background gradient with texture
    depth = 200 + 4 * row + 3 * s + int'(h % 8);
    r = int'((h >> 3) % 1024);
    g = (r + 300 + int'((h >> 13) % 64)) % 1024;
    b = int'((h >> 19) % 1024);

    // three objects, seen by camera B shifted by about twice their warp
    for (int o = 0; o < 3; o++) begin
      int unsigned shape;
      int x0;
      int y0;
      int object_depth;
      shape = hash4(seed, 100 + o, 0, 0);
      object_depth = 1300 + int'(hash4(seed, 200 + o, 0, 0) % 1000);
      x0 = int'(shape % 44);
      if (camera == 1)
        x0 = x0 + 2 * (object_depth / 256);
      y0 = int'((shape >> 16) % 28);
      if (s >= x0 && s < x0 + 4 + int'((shape >> 8) % 16) &&
          row >= y0 && row < y0 + 4 + int'((shape >> 24) % 16) &&
          object_depth + int'(h % 4) > depth) begin
        depth = object_depth + int'(h % 4);
        r = int'((shape >> 4) % 1024);
        g = int'((shape >> 12) % 1024) ^ int'(h % 16);
        b = int'((shape >> 20) % 1024);
      end
    end

    return dhf_model::make_source((h >> 28) != 0, depth, r, g, b);
  endfunction

  static function automatic source_t source_pixel(int kind, int unsigned seed, int camera, int row, int s);
    int unsigned h;
    int depth;
    h = hash4(seed ^ 32'h5bd1e995, camera, row, s);
    case (kind)
      KIND_INVISIBLE:
        return dhf_model::make_source(0, int'(h % 4096), int'((h >> 4) % 1024), int'((h >> 10) % 1024),
                                      int'((h >> 20) % 1024));
      KIND_WARP_EDGES: begin
        int edges [14] = '{0, 1, 1664, 1919, 1920, 1921, 2175, 2176, 2177, 4095, 127, 128, 384, 1000};
        return dhf_model::make_source((h >> 29) != 0, edges[h % 14], int'((h >> 4) % 1024), int'((h >> 14) % 1024),
                           int'((h >> 22) % 1024));
      end
      KIND_EXTREME: begin
        int depths [8] = '{0, 4095, 1, 4094, 8, 16, 17, 2048};
        int colours [5] = '{0, 1023, 1, 1022, 512};
        return dhf_model::make_source((h >> 30) != 0, depths[h % 8], colours[(h >> 3) % 5], colours[(h >> 7) % 5],
                           colours[(h >> 11) % 5]);
      end
      KIND_FULL:
        return dhf_model::make_source(1, 500 + int'(hash4(seed, 9, row, s) % 8), int'((h >> 4) % 1024), int'((h >> 14) % 1024),
                           int'((h >> 22) % 1024));
      KIND_MERGE: begin
        int deltas [12] = '{0, 0, 1, -1, 2, -2, 63, -63, 64, -64, 65, -65};
        depth = int'(hash4(seed, 0, row, s) % 4096);
        if (camera == 1) begin
          if (hash4(seed, 3, row, s) % 8 == 0)
            depth = int'(hash4(seed, 4, row, s) % 4096);
          else
            depth = clamp_depth(depth + deltas[hash4(seed, 7, row, s) % 12]);
        end
        return dhf_model::make_source((h >> 28) != 0, depth, int'((h >> 4) % 1024), int'((h >> 14) % 1024),
                           int'((h >> 22) % 1024));
      end
      KIND_SPARSE: begin
        source_t pixel;
        pixel = scene_pixel(camera, seed, row, s);
        pixel[42] = h % 4 == 0;
        return pixel;
      end
      // One visible pixel in every 2x2 quad, all at one depth and in one colour. With
      // the light table every pull total is a multiple of 32 below 2048, and colours
      // of 64, 128, 192 and 448 then bring the divider's partial remainder to within
      // a few units of the divisor at quotient bits 7 and 6.
      KIND_LATTICE_LOW:
        return dhf_model::make_source(s % 2 == 0 && row % 2 == 0 && s >= 8 && s < 40, 1000, 128, 192, 64);
      KIND_LATTICE_HIGH:
        return dhf_model::make_source(s % 2 == 0 && row % 2 == 0 && s >= 8 && s < 40, 1000, 192, 128, 448);
      default:
        return scene_pixel(camera, seed, row, s);
    endcase
  endfunction

  static function automatic logic [515:0] beat_data(int kind, int unsigned seed, int camera, int beat);
    logic [515:0] data;
    for (int lane = 0; lane < 12; lane++)
      data[43*lane +: 43] = source_pixel(kind, seed, camera, beat >> 2, 12 * (beat & 3) + lane);
    return data;
  endfunction

  static function automatic void build_tile(int kind, int unsigned seed, int camera, output source_tile_t tile);
    for (int row = 0; row < TILE; row++)
      for (int s = 0; s < ROW_SOURCES; s++)
        tile[row][s] = source_pixel(kind, seed, camera, row, s);
  endfunction

endclass

module dhf_tb;

  // register indices
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_TILES_OUT = 8'h02;
  localparam logic [7:0] REG_ID = 8'h03;
  localparam logic [7:0] REG_GAIN_A0 = 8'h04;
  localparam logic [7:0] REG_GAIN_B0 = 8'h05;
  localparam logic [7:0] REG_GAIN_A1 = 8'h06;
  localparam logic [7:0] REG_GAIN_B1 = 8'h07;
  localparam logic [7:0] REG_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_BG_SHIFT = 8'h09;
  localparam logic [7:0] REG_BG_TABLE = 8'h10;

  localparam int BEATS = 128;
  localparam int RING = 16;
  localparam int PLAN_SIZE = 64;
  localparam int NEVER = 32'h7fff_ffff;

  // Reset latencies in edges, counting the first edge that sees the pin change as edge 1
  localparam int CORE_PORTS_LOW = 5;
  localparam int CORE_PORTS_HELD = 36;
  localparam int CORE_ACK_CLEARED = 5;
  localparam int CORE_HELD_REQUEST_ACK = 39;
  localparam int CFG_ACK_LOW = 5;
  localparam int CFG_FRONT_END_HELD = 7;

  // dut ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cam_a_valid;
  logic cam_a_ready;
  logic [515:0] cam_a_data;
  logic cam_b_valid;
  logic cam_b_ready;
  logic [515:0] cam_b_data;
  logic eye_valid;
  logic eye_ready;
  logic [239:0] eye_data;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dhf dut (
    .cam_a_valid(cam_a_valid),
    .cam_a_ready(cam_a_ready),
    .cam_a_data(cam_a_data),
    .eye_valid(eye_valid),
    .eye_ready(eye_ready),
    .eye_data(eye_data),
    .cam_b_valid(cam_b_valid),
    .cam_b_ready(cam_b_ready),
    .cam_b_data(cam_b_data),
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  real cfg_period_ns;
  real cfg_phase_ns;
  real watchdog_ns;
  int lanes;

  // cycle counts: read as the last edge's index at a falling edge
  longint cycle;
  longint cfg_cycle;

  // random numbers: one stream for the port drivers, one for the test sequence
  int unsigned random_state;
  int unsigned test_random_state;

  // tile plan shared by both cameras
  int plan_kind [PLAN_SIZE];
  int unsigned plan_seed [PLAN_SIZE];
  int plan_count;

  // camera drivers
  logic cam_valid_q [2];
  logic [515:0] cam_data_q [2];
  int cam_plan [2];
  int cam_beat [2];
  int cam_started [2];
  int cam_gap [2];
  int cam_gap_left [2];
  int cam_bubble_pct [2];
  int cam_stop_plan [2];
  int cam_stop_beat [2];
  longint cam_first_accept_cycle [2];
  bit hold_new_tiles;
  int start_limit;
  int restart_plan;

  // eye sink
  logic eye_ready_q;
  int eye_ready_low_pct;
  longint eye_block_from;
  longint eye_block_until;
  logic eye_valid_last;
  logic eye_ready_last;
  logic [239:0] eye_data_last;

  // scoreboard
  eye_tile_t expected_ring [RING];
  int expected_plan [RING];
  int expected_eye [RING];
  int ring_head;
  int ring_tail;
  int tile_plan_of [RING];
  int tiles_started;
  int next_eye;
  int eye_beat;
  int tiles_out;
  int tiles_out_total;
  int tile_mismatches;
  int mismatches_total;
  int eye_beats_total;
  longint last_beat_cycle [$];

  // register shadow of acknowledged writes
  logic [31:0] shadow [256];
  bit en_known_zero;

  // reset tracking
  bit checks_armed;
  longint rst_fall_edge;
  longint rst_rise_edge;
  real rst_fall_time;
  real rst_rise_time;
  bit flush_pending;
  int core_resets;
  longint cfg_fall_edge;
  longint cfg_rise_edge;
  int cfg_resets;

  // register port bookkeeping
  longint last_req_edge;
  longint last_ack_edge;
  real last_ack_time;
  real last_req_time;
  bit last_request_clean;
  logic reg_ack_last;
  int reg_accesses;

  // failure

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    $fatal(1, "dhf_tb: %s", reason);
  endfunction

  // random numbers

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % $unsigned(limit));
  endfunction

  function automatic int test_random(int limit);
    test_random_state = test_random_state ^ (test_random_state << 13);
    test_random_state = test_random_state ^ (test_random_state >> 17);
    test_random_state = test_random_state ^ (test_random_state << 5);
    return int'(test_random_state % $unsigned(limit));
  endfunction

  // register shadow

  function automatic void reset_shadow();
    int table_reset [16] = '{64, 56, 48, 40, 32, 24, 16, 8, 4, 2, 1, 0, 0, 0, 0, 0};
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[REG_THRESHOLD] = 32'h040;
    shadow[REG_BG_SHIFT] = 32'd4;
    for (int i = 0; i < 16; i++)
      shadow[REG_BG_TABLE + i] = table_reset[i];
  endfunction

  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
    if (address == REG_CTRL)
      return {31'd0, data[0]};
    if (address >= REG_GAIN_A0 && address <= REG_GAIN_B1)
      return {16'd0, data[15:0]};
    if (address == REG_THRESHOLD)
      return {20'd0, data[11:0]};
    if (address == REG_BG_SHIFT)
      return {28'd0, data[3:0]};
    if (address >= REG_BG_TABLE && address < REG_BG_TABLE + 16)
      return data[6:0] > 7'd64 ? 32'd64 : {25'd0, data[6:0]};
    return '0;
  endfunction

  function automatic snapshot_t current_snapshot(int eye);
    snapshot_t snap;
    snap.gain_a = shadow[eye == 1 ? REG_GAIN_A1 : REG_GAIN_A0][15:0];
    snap.gain_b = shadow[eye == 1 ? REG_GAIN_B1 : REG_GAIN_B0][15:0];
    snap.threshold = shadow[REG_THRESHOLD][11:0];
    snap.bg_shift = shadow[REG_BG_SHIFT][3:0];
    for (int i = 0; i < 16; i++)
      snap.bg_table[i] = shadow[REG_BG_TABLE + i][6:0];
    return snap;
  endfunction

  // scoreboard

  function automatic void start_tile(int camera);
    int k;
    k = cam_started[camera];
    cam_started[camera]++;

    if (k == tiles_started) begin
      source_tile_t tile_a;
      source_tile_t tile_b;
      eye_tile_t pixels;
      if (ring_tail - ring_head >= RING)
        bench_fail("bench: more tiles in flight than the scoreboard holds");
      tiles_started++;
      tile_plan_of[k % RING] = cam_plan[camera];
      tile_source::build_tile(plan_kind[cam_plan[camera]], plan_seed[cam_plan[camera]], 0, tile_a);
      tile_source::build_tile(plan_kind[cam_plan[camera]], plan_seed[cam_plan[camera]], 1, tile_b);
      dhf_model::fill_tile(tile_a, tile_b, current_snapshot(next_eye), pixels);
      expected_ring[ring_tail % RING] = pixels;
      expected_plan[ring_tail % RING] = cam_plan[camera];
      expected_eye[ring_tail % RING] = next_eye;
      ring_tail++;
      next_eye = 1 - next_eye;
    end else if (tile_plan_of[k % RING] != cam_plan[camera]) begin
      bench_fail("bench: the cameras are not sending the same tile");
    end
  endfunction

  function automatic void check_eye_beat();
    int slot;
    int row;
    if (ring_head == ring_tail)
      bench_fail("eye beat taken with no tile in the block");
    slot = ring_head % RING;
    row = eye_beat >> 2;

    for (int lane = 0; lane < 8; lane++) begin
      int x;
      logic [29:0] expected;
      logic [29:0] actual;
      x = 8 * (eye_beat & 3) + lane;
      expected = expected_ring[slot][row][x];
      actual = eye_data[30*lane +: 30];
      if (actual !== expected) begin
        if (mismatches_total < 16)
          $display("MISMATCH tile %0d (plan %0d, eye %0d) beat %0d pixel (%0d,%0d): expected %h (R %0d G %0d B %0d), got %h (R %0d G %0d B %0d)",
                   tiles_out, expected_plan[slot], expected_eye[slot], eye_beat, x, row,
                   expected, expected[29:20], expected[19:10], expected[9:0],
                   actual, actual[29:20], actual[19:10], actual[9:0]);
        tile_mismatches++;
        mismatches_total++;
      end
    end

    eye_beats_total++;
    eye_beat++;
    if (eye_beat == BEATS) begin
      if (tile_mismatches != 0)
        bench_fail($sformatf("tile %0d (plan %0d, eye %0d) has %0d wrong pixels", tiles_out, expected_plan[slot],
                             expected_eye[slot], tile_mismatches));
      eye_beat = 0;
      ring_head++;
      tiles_out++;
      tiles_out_total++;
      last_beat_cycle.push_back(cycle + 1);
    end
  endfunction

  // Everything the core reset clears, done on the bench side once the ports are forced low
  function automatic void flush_core_state();
    int next_plan;
    next_plan = restart_plan;
    if (next_plan < 0)
      next_plan = (cam_plan[0] > cam_plan[1] ? cam_plan[0] : cam_plan[1]) + 1;
    for (int c = 0; c < 2; c++) begin
      cam_valid_q[c] <= 1'b0;
      cam_plan[c] = next_plan;
      cam_beat[c] = 0;
      cam_started[c] = 0;
      cam_gap_left[c] = 0;
      cam_first_accept_cycle[c] = -1;
    end
    ring_head = 0;
    ring_tail = 0;
    tiles_started = 0;
    next_eye = 0;
    eye_beat = 0;
    tiles_out = 0;
    tile_mismatches = 0;
    reset_shadow();
    en_known_zero = 1;
    flush_pending = 0;
  endfunction

  function automatic bit core_ports_forced_low(longint edge_index);
    longint from_fall;
    from_fall = edge_index - rst_fall_edge;
    if (from_fall < CORE_PORTS_LOW)
      return 0;
    if (rst_rise_edge < rst_fall_edge)
      return 1;
    return edge_index - rst_rise_edge <= CORE_PORTS_HELD;
  endfunction

  function automatic bit cfg_front_end_forced_low(longint edge_index);
    if (cfg_resets == 0 || edge_index - cfg_fall_edge < CFG_ACK_LOW)
      return 0;
    if (cfg_rise_edge < cfg_fall_edge)
      return 1;
    return edge_index - cfg_rise_edge <= CFG_FRONT_END_HELD;
  endfunction

  // core clock domain: checks, scoreboard and drivers
  always @(posedge clk) begin
    longint edge_index;
    bit accepted;
    bit offer;
    logic ready;
    edge_index = cycle + 1;

    // port checks
    if (checks_armed) begin
      if ($isunknown({cam_a_ready, cam_b_ready, eye_valid}))
        bench_fail("unknown value on cam_a_ready, cam_b_ready or eye_valid");
      if (core_ports_forced_low(edge_index) && (cam_a_ready || cam_b_ready || eye_valid))
        bench_fail($sformatf("camera ready or eye_valid high %0d cycles after rst_n fell", edge_index - rst_fall_edge));
      if (eye_valid_last && !eye_ready_last && edge_index - rst_fall_edge > CORE_PORTS_LOW) begin
        if (!eye_valid)
          bench_fail("eye_valid fell before its beat was taken");
        if (eye_data !== eye_data_last)
          bench_fail("eye_data changed while eye_valid waited for eye_ready");
      end
      if (eye_valid && ring_head == ring_tail && !flush_pending)
        bench_fail("eye_valid high with no tile in the block");
    end

    // core reset reached the ports
    if (flush_pending && edge_index - rst_fall_edge >= CORE_PORTS_LOW)
      flush_core_state();

    // eye port
    if (checks_armed && eye_valid && eye_ready_q)
      check_eye_beat();
    eye_valid_last <= eye_valid;
    eye_ready_last <= eye_ready_q;
    eye_data_last <= eye_data;

    // camera ports
    for (int c = 0; c < 2; c++) begin
      ready = c == 0 ? cam_a_ready : cam_b_ready;
      accepted = checks_armed && cam_valid_q[c] && ready;
      if (accepted) begin
        if (cam_beat[c] == 0) begin
          // the partner may already have begun the tile, which then completes on both
          if (en_known_zero && cam_started[c] == tiles_started)
            bench_fail($sformatf("camera %s began a new tile while EN was 0", c == 0 ? "A" : "B"));
          if (cam_first_accept_cycle[c] < 0)
            cam_first_accept_cycle[c] = edge_index;
          start_tile(c);
        end
        cam_beat[c] = (cam_beat[c] + 1) % BEATS;
        if (cam_beat[c] == 0) begin
          cam_plan[c]++;
          cam_gap_left[c] = cam_gap[c];
        end
      end

      // a beat once offered is held until taken
      if (!cam_valid_q[c] || accepted || flush_pending) begin
        offer = !flush_pending && cam_plan[c] < plan_count && cam_gap_left[c] == 0;
        if (cam_beat[c] == 0 && (hold_new_tiles || cam_started[c] >= start_limit))
          offer = 0;
        if (cam_plan[c] == cam_stop_plan[c] && cam_beat[c] == cam_stop_beat[c])
          offer = 0;
        if (cam_bubble_pct[c] > 0 && random_below(100) < cam_bubble_pct[c])
          offer = 0;
        if (cam_gap_left[c] > 0)
          cam_gap_left[c]--;
        cam_valid_q[c] <= offer;
        if (offer)
          cam_data_q[c] <= tile_source::beat_data(plan_kind[cam_plan[c]], plan_seed[cam_plan[c]], c, cam_beat[c]);
        else
          cam_data_q[c] <= {16{next_random()}};
      end
    end

    // eye sink
    if (edge_index >= eye_block_from && edge_index < eye_block_until)
      eye_ready_q <= 1'b0;
    else
      eye_ready_q <= random_below(100) >= eye_ready_low_pct;

    cycle <= cycle + 1;
  end

  // Inputs change half a cycle after the bench decides them, clear of every rising edge
  always @(negedge clk) begin
    cam_a_valid <= cam_valid_q[0];
    cam_b_valid <= cam_valid_q[1];
    cam_a_data <= cam_data_q[0];
    cam_b_data <= cam_data_q[1];
    eye_ready <= eye_ready_q;
  end

  // configuration clock domain: register port checks
  always @(posedge cfg_clk) begin
    longint edge_index;
    edge_index = cfg_cycle + 1;
    if (checks_armed && edge_index >= CFG_ACK_LOW) begin
      if ($isunknown(reg_ack))
        bench_fail("unknown value on reg_ack");
      if (reg_ack && reg_ack_last)
        bench_fail("reg_ack high for two cycles");
      if (!reg_ack && reg_rdata != '0)
        bench_fail("reg_rdata not 0 outside reg_ack");
      if (cfg_front_end_forced_low(edge_index) && (reg_ack || reg_rdata != '0))
        bench_fail($sformatf("reg_ack or reg_rdata not 0 %0d cycles after cfg_rst_n fell", edge_index - cfg_fall_edge));
      if (reg_ack && !reg_req && !(cfg_resets > 0 && edge_index - cfg_fall_edge < CFG_ACK_LOW))
        bench_fail($sformatf("reg_ack with no request at cfg_clk edge %0d, reg_rdata %h, last reg_ack at edge %0d",
                             edge_index, reg_rdata, last_ack_edge));
    end
    reg_ack_last <= reg_ack;
    cfg_cycle <= cfg_cycle + 1;
  end

  // register port master

  // Raise a request for the next cfg_clk edge and hold it until reg_ack. A configuration
  // reset withdraws it unless keep is set. With hold_after the request stays high for a
  // following call with at_once, which puts its fields on in the cycle after reg_ack.
  // Fields change only at falling edges, and reg_ack is sampled there too, because the
  // simulator may resume a task before or after the design's flops at the same rising edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked, input bit keep = 0,
                            input bit hold_after = 0, input bit at_once = 0);
    longint request_edge;
    longint ack_edge;
    longint earliest;
    longint latest;
    bit clean;
    int core_resets_before;
    int cfg_resets_before;
    acked = 0;
    read_data = '0;
    core_resets_before = core_resets;
    cfg_resets_before = cfg_resets;

    if (!at_once)
      @(negedge cfg_clk);
    request_edge = cfg_cycle;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    last_req_time = $realtime;
    if (write && address == REG_CTRL && data[0] && shadow[REG_CTRL][0] == 1'b0) begin
      en_known_zero = 0;
      next_eye = 0;
    end

    forever begin
      @(negedge cfg_clk);
      if (reg_ack) begin
        acked = 1;
        break;
      end
      if (!cfg_rst_n && !keep)
        break;
      if (cfg_cycle - request_edge > 400)
        bench_fail($sformatf("no reg_ack for a %s of register 0x%02h", write ? "write" : "read", address));
    end

    // the rising edge at which reg_ack is seen
    ack_edge = cfg_cycle + 1;
    if (acked) begin
      read_data = reg_rdata;
      if (write && read_data != '0)
        bench_fail($sformatf("write of register 0x%02h returned reg_rdata %h", address, read_data));
      if (write) begin
        shadow[address] = stored_value(address, data);
        if (address == REG_CTRL && !data[0])
          en_known_zero = 1;
      end
      @(posedge cfg_clk);
      last_ack_time = $realtime;
      @(negedge cfg_clk);
    end

    if (!(acked && hold_after)) begin
      reg_req = 1'b0;
      reg_we = test_random(2) == 0;
      reg_addr = 8'(test_random(256));
      reg_wdata = 32'(test_random(32'h7fffffff));
    end
    if (!acked)
      return;

    // latency from the handshake table, when no reset came near
    clean = core_resets == core_resets_before && cfg_resets == cfg_resets_before && last_request_clean &&
            request_edge - cfg_rise_edge > CFG_FRONT_END_HELD + 8 && rst_n &&
            last_req_time > rst_rise_time + (CORE_PORTS_HELD + 4) * period_ns;
    if (clean) begin
      earliest = (request_edge + 1 > last_ack_edge + 1 ? request_edge + 1 : last_ack_edge + 1) + 4;
      latest = (request_edge + 1 > last_ack_edge + 3 ? request_edge + 1 : last_ack_edge + 3) + 5;
      if (ack_edge < earliest || ack_edge > latest)
        bench_fail($sformatf("reg_ack %0d cycles after the request, outside the handshake table",
                             ack_edge - request_edge));
    end
    last_request_clean = core_resets == core_resets_before && cfg_resets == cfg_resets_before;
    last_req_edge = request_edge;
    last_ack_edge = ack_edge;
    reg_accesses++;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1, address, data, unused, acked);
    if (!acked)
      bench_fail("bench: write withdrawn");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_access(0, address, '0, data, acked);
    if (!acked)
      bench_fail("bench: read withdrawn");
  endtask

  // Read a register whose value the shadow predicts
  task automatic reg_check(input logic [7:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(address, data);
    if (address == REG_ID)
      expected = {24'h000DF1, 8'(lanes)};
    else
      expected = shadow[address];
    if (data !== expected)
      bench_fail($sformatf("register 0x%02h read %h, expected %h", address, data, expected));
  endtask

  // Back-to-back reads, each raised in the cycle after the previous reg_ack
  task automatic check_all_registers();
    logic [7:0] addresses [$];
    logic [31:0] data;
    logic [31:0] expected;
    bit acked;
    for (int address = 0; address < 40; address++)
      if (address != REG_STATUS && address != REG_TILES_OUT)
        addresses.push_back(8'(address));
    addresses.push_back(8'h80);
    addresses.push_back(8'hFF);
    foreach (addresses[i]) begin
      reg_access(0, addresses[i], '0, data, acked, 0, i + 1 < addresses.size(), i > 0);
      expected = addresses[i] == REG_ID ? {24'h000DF1, 8'(lanes)} : shadow[addresses[i]];
      if (!acked || data !== expected)
        bench_fail($sformatf("register 0x%02h read %h, expected %h", addresses[i], data, expected));
    end
  endtask

  // STATUS and TILES_OUT, with the outcome free while a tile finishes
  task automatic check_status(input bit expect_idle);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[31:1] != 0)
      bench_fail($sformatf("STATUS reads %h", data));
    if (data[0] != expect_idle)
      bench_fail($sformatf("STATUS.IDLE reads %0d, expected %0d", data[0], expect_idle));
  endtask

  task automatic check_tiles_out();
    logic [31:0] data;
    int earlier;
    earlier = tiles_out;
    reg_read(REG_TILES_OUT, data);
    if (data[31:16] != 0 || data[15:0] < 16'(earlier) || data[15:0] > 16'(tiles_out))
      bench_fail($sformatf("TILES_OUT reads %0d, expected %0d", data, tiles_out));
  endtask

  // settings writes

  // Stop new tiles, and wait until the tile last started has 16 beats on both cameras,
  // so that the writes that follow apply exactly from the next tile.
  function automatic bit settings_window_open();
    int latest;
    if (en_known_zero && cam_beat[0] == 0 && cam_beat[1] == 0)
      return 1;
    for (int c = 0; c < 2; c++)
      if (cam_valid_q[c] && cam_beat[c] == 0)
        return 0;
    latest = cam_started[0] > cam_started[1] ? cam_started[0] : cam_started[1];
    if (latest == 0)
      return 1;
    for (int c = 0; c < 2; c++)
      if (cam_started[c] != latest || (cam_beat[c] > 0 && cam_beat[c] < 16))
        return 0;
    return 1;
  endfunction

  task automatic settings_begin();
    int waited;
    hold_new_tiles = 1;
    repeat (2) @(negedge clk);
    waited = 0;
    while (!settings_window_open()) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        bench_fail("bench: no window for a settings write");
    end
  endtask

  task automatic settings_end();
    hold_new_tiles = 0;
  endtask

  task automatic write_settings(input logic [7:0] address, input logic [31:0] data);
    settings_begin();
    reg_write(address, data);
    settings_end();
  endtask

  task automatic write_gains(input int eye, input int gain_a, input int gain_b);
    reg_write(eye == 0 ? REG_GAIN_A0 : REG_GAIN_A1, 32'(gain_a));
    reg_write(eye == 0 ? REG_GAIN_B0 : REG_GAIN_B1, 32'(gain_b));
  endtask

  task automatic write_table(input int values [16]);
    for (int i = 0; i < 16; i++)
      reg_write(REG_BG_TABLE + 8'(i), 32'(values[i]));
  endtask

  task automatic write_scene_settings();
    write_gains(0, 256, -256);
    write_gains(1, 192, -320);
  endtask

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tiles_out(input int count, input int limit);
    int waited;
    waited = 0;
    while (tiles_out < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("only %0d of %0d tiles left the eye port", tiles_out, count));
    end
  endtask

  task automatic wait_beat(input int camera, input int started, input int beat);
    int waited;
    waited = 0;
    while (cam_started[camera] < started || (cam_started[camera] == started && cam_beat[camera] < beat)) begin
      @(negedge clk);
      waited++;
      if (waited > 50000)
        bench_fail("bench: camera never reached the awaited beat");
    end
  endtask

  task automatic wait_plan_beat(input int camera, input int plan, input int beat);
    int waited;
    waited = 0;
    while (cam_plan[camera] < plan || (cam_plan[camera] == plan && cam_beat[camera] < beat)) begin
      @(negedge clk);
      waited++;
      if (waited > 50000)
        bench_fail("bench: camera never reached the awaited beat");
    end
  endtask

  // Cfg_clk edges after time from, up to and including time to
  function automatic int cfg_edges_between(real from, real to);
    real first;
    first = cfg_phase_ns + cfg_period_ns / 2.0;
    return int'($floor((to - first) / cfg_period_ns + 1.0e-6)) - int'($floor((from - first) / cfg_period_ns + 1.0e-6));
  endfunction

  // A request held through a core reset is acknowledged at the 4th or 5th cfg_clk edge
  // after the core raises its acknowledge.
  task automatic check_held_request(input string what);
    real raised;
    int edges;
    raised = rst_rise_time + (CORE_HELD_REQUEST_ACK - 0.5) * period_ns;
    edges = cfg_edges_between(raised, last_ack_time);
    if (edges < 4 || edges > 5)
      bench_fail($sformatf("%s acknowledged %0d cfg_clk edges after the core could raise its acknowledge", what, edges));
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      bit empty_at_request;
      empty_at_request = ring_head == ring_tail && cam_beat[0] == 0 && cam_beat[1] == 0 && en_known_zero &&
                         eye_idle_for(20);
      reg_read(REG_STATUS, data);
      if (data[0]) begin
        if (ring_head != ring_tail || cam_beat[0] != 0 || cam_beat[1] != 0)
          bench_fail("STATUS.IDLE read 1 with tiles still in the block");
        break;
      end
      if (empty_at_request)
        bench_fail("STATUS.IDLE read 0 with the block empty and EN 0");
      polls++;
      if (polls > 400)
        bench_fail("STATUS.IDLE never read 1");
    end
  endtask

  function automatic bit eye_idle_for(int cycles);
    if (last_beat_cycle.size() == 0)
      return 1;
    return cycle - last_beat_cycle[$] > cycles;
  endfunction

  // resets

  // Assert rst_n for a number of core cycles, and return once the bench has
  // dropped its own core-side state.
  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = cycle;
    rst_fall_time = $realtime;
    flush_pending = 1;
    core_resets++;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    rst_rise_time = $realtime;
    while (flush_pending)
      @(negedge clk);
  endtask

  // First cfg_clk rising edge after time t
  function automatic real cfg_edge_after(real t);
    real first;
    first = cfg_phase_ns + cfg_period_ns / 2.0;
    return first + cfg_period_ns * ($floor((t - first) / cfg_period_ns + 1.0e-6) + 1.0);
  endfunction

  // Core reset timed against cfg_clk, then a STATUS read taken at the cfg_clk edge that
  // puts it one core cycle behind a request held through the reset. It is performed at
  // edge 39 after rst_n rises, where a held request is performed at edge 38.
  task automatic status_after_reset();
    logic [31:0] data;
    bit acked;
    real take_edge;
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = cycle;
    rst_fall_time = $realtime;
    flush_pending = 1;
    core_resets++;
    repeat (8) @(negedge clk);
    waited = 0;
    forever begin
      take_edge = cfg_edge_after($realtime + (CORE_HELD_REQUEST_ACK - 4.5) * period_ns);
      if (take_edge > $realtime + (CORE_HELD_REQUEST_ACK - 4.5) * period_ns + 0.1 &&
          take_edge < $realtime + (CORE_HELD_REQUEST_ACK - 3.5) * period_ns - 0.1)
        break;
      @(negedge clk);
      waited++;
      if (waited > 200)
        bench_fail("bench: clock phase not found");
    end
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    rst_rise_time = $realtime;
    while (flush_pending)
      @(negedge clk);

    #(take_edge - cfg_period_ns + 0.05 - $realtime);
    reg_access(0, REG_STATUS, '0, data, acked);
    if (last_req_edge + 1 != longint'(int'((take_edge - cfg_phase_ns - cfg_period_ns / 2.0) / cfg_period_ns)) + 1)
      bench_fail("bench: STATUS request not taken at the planned cfg_clk edge");
    if (data !== 32'h1)
      bench_fail($sformatf("STATUS read just after a core reset returned %h, expected 1", data));
  endtask

  task automatic cfg_reset_assert();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_fall_edge = cfg_cycle;
    cfg_resets++;
  endtask

  task automatic cfg_reset_release();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_cycle;
  endtask

  // tile plans

  function automatic void plan_tiles(int count, int kind, int unsigned seed);
    for (int p = 0; p < count && plan_count < PLAN_SIZE; p++) begin
      plan_kind[plan_count] = kind;
      plan_seed[plan_count] = tile_source::hash4(seed, 32'(plan_count), 77, 0);
      plan_count++;
    end
  endfunction

  function automatic int figure_tile_cycles();
    longint span;
    int intervals;
    intervals = last_beat_cycle.size() - 3;
    if (intervals < 1)
      bench_fail("bench: too few tiles to measure");
    span = last_beat_cycle[last_beat_cycle.size() - 1] - last_beat_cycle[2];
    return int'((span + intervals - 1) / intervals);
  endfunction

  task automatic enable();
    reg_write(REG_CTRL, 1);
  endtask

  task automatic disable_and_drain();
    reg_write(REG_CTRL, 0);
    wait_idle();
    check_tiles_out();
  endtask

  // tests

  task automatic test_workload();
    int tile_cycles;
    write_scene_settings();
    plan_tiles(20, KIND_SCENE, 1);
    enable();
    check_status(0);
    wait_tiles_out(20, 20 * 600);
    tile_cycles = figure_tile_cycles();
    $display("FIGURE tile_cycles %0d", tile_cycles);
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic test_backpressure();
    write_scene_settings();
    plan_tiles(8, KIND_SCENE, 2);
    eye_ready_low_pct = 35;
    cam_bubble_pct[0] = 10;
    enable();

    // long eye stall in tile 1
    wait_tiles_out(1, 4000);
    eye_block_from = cycle;
    eye_block_until = cycle + 900;
    wait_cycles(1000);

    // Camera B stops for a long time inside tile 4 while A streams on. The stop is at
    // an odd beat of segment 1, so the oldest beat that A holds sits in its second
    // port entry and carries sources inside the tile.
    cam_stop_plan[1] = 4;
    cam_stop_beat[1] = 69;
    wait_beat(1, 5, 69);
    wait_cycles(1200);
    if (cam_started[0] != 5 || cam_beat[0] < 69)
      bench_fail("bench: camera A did not run ahead of the stalled camera");
    cam_stop_plan[1] = -1;

    // long eye stall while both cameras stream
    eye_block_from = cycle + 50;
    eye_block_until = cycle + 650;
    wait_tiles_out(8, 8000);
    eye_ready_low_pct = 0;
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit acked;
    int stop_plan;
    write_scene_settings();
    reg_write(REG_THRESHOLD, 32'h0ABC);
    reg_write(REG_BG_SHIFT, 3);
    for (int i = 0; i < 16; i++)
      reg_write(REG_BG_TABLE + 8'(i), 32'(63 - 3 * i));
    plan_tiles(12, KIND_SCENE, 3);
    enable();
    wait_tiles_out(2, 4000);

    // camera B stops mid-row, so the front end idles with its clocks gated
    stop_plan = cam_plan[1] + 1;
    cam_stop_plan[1] = stop_plan;
    cam_stop_beat[1] = 45;
    wait_plan_beat(1, stop_plan, 45);
    wait_cycles(900);

    // core reset, with a read held through it
    restart_plan = 6;
    fork
      core_reset(24);
      begin
        wait_cycles(12);
        reg_access(0, REG_THRESHOLD, '0, data, acked);
        if (data !== 32'h040)
          bench_fail($sformatf("read held through a core reset returned %h, expected 040", data));
        check_held_request("read held through a core reset");
      end
    join
    cam_stop_plan[1] = -1;
    restart_plan = -1;
    if (tiles_out != 0)
      bench_fail("bench: scoreboard not cleared");

    // every register back to its reset value
    check_status(1);
    check_tiles_out();
    check_all_registers();

    // STATUS just after a core reset
    restart_plan = 6;
    status_after_reset();
    restart_plan = -1;

    // new tiles after the reset
    write_scene_settings();
    reg_write(REG_THRESHOLD, 32'h030);
    enable();
    wait_tiles_out(4, 4000);
    check_tiles_out();

    // STATUS read held through a core reset taken with tiles in the block
    if (ring_head == ring_tail && cam_beat[0] == 0 && cam_beat[1] == 0)
      bench_fail("bench: block empty before the core reset");
    fork
      core_reset(24);
      begin
        wait_cycles(12);
        reg_access(0, REG_STATUS, '0, data, acked);
        if (!acked || data !== 32'h1)
          bench_fail($sformatf("STATUS read held through a core reset returned %h, expected 1", data));
        check_held_request("STATUS read held through a core reset");
      end
    join
    if (tiles_out != 0)
      bench_fail("bench: scoreboard not cleared");
    disable_and_drain();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [31:0] previous;
    bit acked;
    write_scene_settings();
    plan_tiles(10, KIND_SCENE, 4);
    enable();
    wait_tiles_out(1, 4000);

    // read in flight, withdrawn by the reset
    fork
      begin
        reg_access(0, REG_GAIN_A1, '0, data, acked);
        if (acked && data !== shadow[REG_GAIN_A1])
          bench_fail("read acknowledged at a configuration reset returned wrong data");
      end
      begin
        repeat (2) @(posedge cfg_clk);
        cfg_reset_assert();
        repeat (6) @(negedge cfg_clk);
        cfg_reset_release();
      end
    join
    reg_check(REG_ID);
    reg_check(REG_GAIN_B1);

    // write in flight, then read back whichever value it left
    settings_begin();
    previous = shadow[REG_THRESHOLD];
    fork
      reg_access(1, REG_THRESHOLD, 32'h0123, data, acked);
      begin
        repeat (3) @(posedge cfg_clk);
        cfg_reset_assert();
        repeat (4) @(negedge cfg_clk);
        cfg_reset_release();
      end
    join
    reg_read(REG_THRESHOLD, data);
    if (acked && data !== 32'h0123)
      bench_fail("acknowledged write lost at a configuration reset");
    if (data !== previous && data !== 32'h0123)
      bench_fail($sformatf("THRESHOLD reads %h after a withdrawn write", data));
    $display("withdrawn THRESHOLD write %s", data == 32'h0123 ? "took effect" : "had no effect");
    shadow[REG_THRESHOLD] = data;
    settings_end();

    // request held through the reset is taken after it
    fork
      begin
        reg_access(0, REG_ID, '0, data, acked, 1);
        if (data !== {24'h000DF1, 8'(lanes)})
          bench_fail("read held through a configuration reset returned wrong data");
      end
      begin
        repeat (1) @(posedge cfg_clk);
        cfg_reset_assert();
        repeat (5) @(negedge cfg_clk);
        cfg_reset_release();
      end
    join

    // reset with nothing in flight, in the middle of a tile
    wait_beat(0, cam_started[0], 64);
    cfg_reset_assert();
    repeat (3) @(negedge cfg_clk);
    cfg_reset_release();
    write_settings(REG_THRESHOLD, 32'h0200);
    reg_check(REG_THRESHOLD);

    wait_tiles_out(10, 8000);
    check_tiles_out();
    disable_and_drain();
  endtask

  // Phase of the next cfg_clk edge after the last clk rising edge, in ns
  function automatic real next_cfg_phase();
    real t;
    t = $realtime + cfg_period_ns - period_ns / 2.0;
    return t - period_ns * $floor(t / period_ns);
  endfunction

  task automatic align_cfg_phase(input real low, input real high);
    int tries;
    tries = 0;
    @(posedge cfg_clk);
    while (!(next_cfg_phase() >= low && next_cfg_phase() < high)) begin
      @(posedge cfg_clk);
      tries++;
      if (tries > 200)
        bench_fail("bench: clock phase not found");
    end
  endtask

  // One register request and a core reset. The request reaches the design about six core
  // cycles after this task starts, and rst_n falls delay cycles after it starts.
  task automatic reset_against_request(input bit write, input int delay, input int low_cycles,
                                       input real phase_low, input real phase_high);
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] reset_value;
    logic [31:0] data;
    bit acked;
    real ack_time;
    real fall_time;
    real cleared_time;
    int cfg_edges_after_clear;
    int resets_before;
    longint request_edge;
    longint ack_edge;
    bit before_fall;
    bit after_window;

    address = write ? REG_GAIN_A0 : REG_THRESHOLD;
    old_value = write ? 32'h1111 : 32'h0ABF;
    new_value = 32'h5A3C;
    reset_value = write ? 32'h0 : 32'h040;
    reg_write(address, old_value);
    wait_cycles(CORE_PORTS_HELD);

    align_cfg_phase(phase_low, phase_high);
    ack_time = 0;
    resets_before = core_resets;
    $display("reset_phase %s of 0x%02h, rst_n low %0d cycles from %0d cycles after the start, phase %.2f ns",
             write ? "write" : "read", address, low_cycles, delay, phase_low);
    fork
      begin
        reg_access(write, address, new_value, data, acked);
        ack_time = last_ack_time;
        request_edge = last_req_edge + 1;
        ack_edge = last_ack_edge;
      end
      begin
        wait_cycles(delay);
        core_reset(low_cycles);
      end
    join
    wait_cycles(CORE_PORTS_HELD + 4);
    if (core_resets != resets_before + 1)
      bench_fail("bench: no core reset");

    // acknowledge seen before the reset, or after the last edge that a finished access allows
    fall_time = rst_fall_time;
    cleared_time = fall_time + (CORE_ACK_CLEARED - 0.5) * period_ns;
    cfg_edges_after_clear = cfg_edges_between(cleared_time, ack_time);
    before_fall = ack_time < fall_time;
    after_window = ack_time > cleared_time && cfg_edges_after_clear > 4;

    if (!write) begin
      if (data !== old_value && data !== reset_value)
        bench_fail($sformatf("read across a core reset returned %h, neither %h nor %h", data, old_value, reset_value));
      if (before_fall && data !== old_value)
        bench_fail($sformatf("read acknowledged before the core reset returned %h", data));
      if (after_window && data !== reset_value)
        bench_fail($sformatf("read performed after the core reset returned %h", data));
    end else begin
      reg_read(address, data);
      if (data !== new_value && data !== reset_value)
        bench_fail($sformatf("register written across a core reset reads %h", data));
      if (before_fall && data !== reset_value)
        bench_fail("write acknowledged before the core reset survived it");
      if (after_window && data !== new_value)
        bench_fail($sformatf("write performed after the core reset was lost (reads %h)", data));
      shadow[address] = data;
    end
    $display("  request at cfg_clk edge %0d, rst_n low %.3f to %.3f ns, reg_ack at edge %0d %s, %s value",
             request_edge, rst_fall_time, rst_rise_time, ack_edge,
             before_fall ? "before the reset" : after_window ? "after the reset" : "at the reset",
             data == reset_value ? "reset" : write ? "written" : "old");
  endtask

  task automatic test_reset_phase();
    int delays [9] = '{1, 4, 6, 8, 10, 13, 17, 23, 29};
    real phases [2][2] = '{'{0.02, 0.09}, '{0.30, 0.40}};
    restart_plan = 0;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 2; w++)
        for (int d = 0; d < 9; d++)
          reset_against_request(w == 1, delays[d], 3, phases[p][0], phases[p][1]);
    reset_against_request(0, 8, 40, phases[0][0], phases[0][1]);
    reset_against_request(1, 8, 40, phases[1][0], phases[1][1]);

    // the core still works
    write_scene_settings();
    plan_tiles(3, KIND_SCENE, 5);
    enable();
    wait_tiles_out(3, 4000);
    disable_and_drain();
  endtask

  task automatic test_after_reset();
    logic [31:0] data;
    bit acked;
    longint ack_edge;
    write_scene_settings();
    plan_tiles(12, KIND_SCENE, 6);
    enable();
    wait_beat(0, 2, 30);

    // core: EN requested and a beat offered as soon as rst_n rises
    restart_plan = 4;
    core_reset(10);
    restart_plan = -1;
    reg_write(REG_CTRL, 1);
    check_held_request("EN write raised as the core reset ended");
    ack_edge = cycle;
    while (cam_first_accept_cycle[0] < 0 || cam_first_accept_cycle[1] < 0) begin
      @(negedge clk);
      if (cycle - ack_edge > 16)
        bench_fail("first camera beat not taken soon after EN was acknowledged");
    end
    wait_tiles_out(2, 4000);

    // configuration: a read in the first cycle after the reset ends
    cfg_reset_assert();
    repeat (3) @(negedge cfg_clk);
    cfg_reset_release();
    reg_access(0, REG_ID, '0, data, acked);
    if (data !== {24'h000DF1, 8'(lanes)})
      bench_fail($sformatf("first read after a configuration reset returned %h", data));
    if (last_req_edge != cfg_rise_edge + 1 || !(last_ack_edge - cfg_rise_edge inside {12, 13}))
      bench_fail($sformatf("first request after a configuration reset acknowledged at edge %0d after release",
                           last_ack_edge - cfg_rise_edge));

    // and a write, between tiles
    settings_begin();
    cfg_reset_assert();
    repeat (2) @(negedge cfg_clk);
    cfg_reset_release();
    reg_write(REG_THRESHOLD, 32'h0005);
    settings_end();
    reg_check(REG_THRESHOLD);

    wait_tiles_out(8, 8000);
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic test_reg_writes();
    logic [7:0] address;
    int gains_a0 [3] = '{256, 300, 128};
    int gains_b0 [3] = '{-256, -180, -400};
    int gains_a1 [3] = '{200, 330, 64};
    int gains_b1 [3] = '{-320, -140, -96};
    int thresholds [6] = '{0, 16, 64, 512, 4095, 3};
    int tiles;
    tiles = 14;
    write_gains(0, 256, -200);
    write_gains(1, 160, -300);
    plan_tiles(tiles / 2, KIND_SCENE, 7);
    plan_tiles(tiles - tiles / 2, KIND_SPARSE, 19);
    start_limit = 1;
    enable();

    // Settings for tile n are written during tile n-1, after its first 16 beats, at
    // which time tile n-2 is in pull and tile n-3 in push.
    for (int n = 1; n < tiles; n++) begin
      int changes;
      wait_beat(0, n, 16);
      wait_beat(1, n, 16);
      settings_begin();
      wait_cycles(test_random(40));
      changes = 1 + test_random(4);
      for (int i = 0; i < changes; i++) begin
        case (test_random(7))
          0: reg_write(REG_GAIN_A0, 32'(gains_a0[test_random(3)]));
          1: reg_write(REG_GAIN_B0, 32'(gains_b0[test_random(3)]));
          2: reg_write(REG_GAIN_A1, 32'(gains_a1[test_random(3)]));
          3: reg_write(REG_GAIN_B1, 32'(gains_b1[test_random(3)]));
          4: reg_write(REG_THRESHOLD, 32'(thresholds[test_random(6)]));
          5: reg_write(REG_BG_SHIFT, 32'(test_random(8)));
          default: reg_write(REG_BG_TABLE + 8'(test_random(4)), 32'(test_random(80) >> test_random(4)));
        endcase
      end
      if (n % 4 == 0)
        reg_write(REG_BG_SHIFT, 32'(n % 3));
      settings_end();
      start_limit = n + 1;

      // reads during traffic
      address = REG_GAIN_A0 + 8'(test_random(6));
      reg_check(address);
    end
    start_limit = NEVER;

    // unused bits and addresses
    wait_tiles_out(tiles, 8000);
    reg_write(REG_GAIN_A0, 32'hFFFF_8001);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(REG_BG_SHIFT, 32'h0000_00F3);
    reg_write(REG_BG_TABLE + 8'd5, 32'd127);
    reg_write(REG_BG_TABLE + 8'd6, 32'd65);
    reg_write(REG_BG_TABLE + 8'd7, 32'd64);
    reg_write(8'h0A, 32'hFFFF_FFFF);
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    begin
      logic [31:0] data;
      bit acked;
      reg_access(1, REG_GAIN_B1, 32'h0000_7FFF, data, acked, 0, 1, 0);
      reg_access(0, REG_GAIN_B1, '0, data, acked, 0, 1, 1);
      if (data !== 32'h0000_7FFF)
        bench_fail($sformatf("read right after a write returned %h", data));
      reg_access(1, REG_BG_TABLE + 8'd15, 32'd33, data, acked, 0, 1, 1);
      reg_access(0, REG_BG_TABLE + 8'd15, '0, data, acked, 0, 0, 1);
      if (data !== 32'd33)
        bench_fail($sformatf("read right after a write returned %h", data));
    end
    check_all_registers();
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic program_tile(input int n, input int gain_a, input int gain_b, input int threshold,
                              input int bg_shift, input int table_values [16]);
    if (n > 0) begin
      wait_beat(0, n, 16);
      wait_beat(1, n, 16);
    end
    settings_begin();
    write_gains(n % 2, gain_a, gain_b);
    reg_write(REG_THRESHOLD, 32'(threshold));
    reg_write(REG_BG_SHIFT, 32'(bg_shift));
    write_table(table_values);
    settings_end();
    start_limit = n + 1;
  endtask

  task automatic test_extremes();
    int table_default [16] = '{64, 56, 48, 40, 32, 24, 16, 8, 4, 2, 1, 0, 0, 0, 0, 0};
    int table_full [16] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64};
    int table_zero [16] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    int table_edges [16] = '{0, 64, 0, 64, 1, 63, 0, 64, 2, 0, 64, 0, 64, 0, 1, 64};
    int table_light [16] = '{8, 7, 6, 5, 4, 3, 2, 1, 1, 1, 1, 0, 0, 0, 0, 0};
    int table_mixed [16] = '{3, 20, 1, 64, 17, 5, 9, 33, 2, 11, 7, 13, 1, 0, 40, 6};
    plan_tiles(1, KIND_INVISIBLE, 8);
    plan_tiles(2, KIND_WARP_EDGES, 9);
    plan_tiles(2, KIND_EXTREME, 10);
    plan_tiles(2, KIND_FULL, 11);
    plan_tiles(3, KIND_MERGE, 12);
    plan_tiles(3, KIND_SCENE, 13);
    plan_tiles(1, KIND_INVISIBLE, 14);
    plan_tiles(3, KIND_SPARSE, 18);
    plan_tiles(1, KIND_FULL, 20);
    plan_tiles(1, KIND_MERGE, 21);
    plan_tiles(1, KIND_LATTICE_LOW, 22);
    plan_tiles(1, KIND_LATTICE_HIGH, 23);
    start_limit = 0;

    // all invisible: zero total weight everywhere
    program_tile(0, 256, -256, 64, 4, table_default);
    enable();
    // offsets of exactly 8 and 9, half rounding at both signs
    program_tile(1, 256, -256, 64, 4, table_default);
    program_tile(2, -256, 256, 0, 0, table_edges);
    // depth 0 and 4095 against the largest gains
    program_tile(3, 32767, -32768, 4095, 15, table_default);
    program_tile(4, -32768, 32767, 0, 1, table_full);
    // full coverage, saturating at every level
    program_tile(5, 0, 0, 4095, 4, table_full);
    program_tile(6, 0, 0, 0, 0, table_edges);
    // equal depths and depths one apart against thresholds 0, 1 and 64
    program_tile(7, 0, 0, 0, 4, table_default);
    program_tile(8, 0, 0, 1, 4, table_default);
    program_tile(9, 0, 0, 64, 2, table_default);
    // whole table 0, then table ends
    program_tile(10, 256, -256, 64, 4, table_zero);
    program_tile(11, 300, -300, 4095, 0, table_edges);
    program_tile(12, 0, 0, 0, 15, table_full);
    program_tile(13, 1, -1, 64, 4, table_zero);
    // sparse sources and light weights, so that coverage is partial at every level
    program_tile(14, 256, -256, 64, 4, table_light);
    program_tile(15, 200, -320, 64, 2, table_mixed);
    program_tile(16, 256, -256, 64, 6, table_light);
    // camera B with positive gains: offset 3 at every source, then random depths
    program_tile(17, -400, 400, 64, 4, table_default);
    program_tile(18, 128, 256, 64, 4, table_default);
    // pull totals and colours that meet the divisor exactly at every level above 1
    program_tile(19, 0, 0, 64, 4, table_light);
    program_tile(20, 0, 0, 64, 4, table_light);
    start_limit = NEVER;

    wait_tiles_out(21, 8000);
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic test_drain();
    write_scene_settings();
    plan_tiles(5, KIND_SCENE, 15);
    enable();
    check_status(0);

    // stop at a tile boundary and drain with no further input
    wait_plan_beat(0, 5, 0);
    wait_plan_beat(1, 5, 0);
    wait_cycles(20);
    if (cam_beat[0] != 0 || cam_beat[1] != 0 || cam_plan[0] != 5 || cam_plan[1] != 5)
      bench_fail("bench: cameras did not stop at the end of the plan");
    check_status(0);
    wait_tiles_out(5, 3000);
    check_status(0);
    check_tiles_out();
    reg_write(REG_CTRL, 0);
    wait_idle();
    check_tiles_out();
    check_all_registers();
  endtask

  task automatic test_enable_clear();
    int started;
    int stop_plan;
    write_scene_settings();
    plan_tiles(12, KIND_SCENE, 16);
    enable();

    // clear EN in the middle of the third tile, which has eye 0
    wait_beat(0, 3, 60);
    wait_beat(1, 3, 60);
    reg_write(REG_CTRL, 0);
    if (cam_started[0] != 3 || cam_started[1] != 3 || cam_beat[0] == 0 || cam_beat[1] == 0)
      bench_fail("bench: EN clear not acknowledged inside the tile");
    started = tiles_started;

    // the tile completes, the next is offered but not taken, and the block drains
    wait_idle();
    if (tiles_started != started || tiles_out != 3)
      bench_fail("bench: tiles started after EN was cleared");
    if (!cam_valid_q[0] || !cam_valid_q[1])
      bench_fail("bench: cameras not offering the next tile");
    check_tiles_out();

    // the next tile after EN is set again has eye 0
    enable();
    wait_tiles_out(5, 3000);

    // EN cleared with camera B held before the first beat of a tile that A has begun,
    // which then completes on both cameras
    stop_plan = cam_plan[1] + 1;
    cam_stop_plan[1] = stop_plan;
    cam_stop_beat[1] = 0;
    wait_plan_beat(1, stop_plan, 0);
    wait_cycles(60);
    if (cam_plan[0] != stop_plan || cam_beat[0] == 0)
      bench_fail("bench: camera A did not begin the tile that B waits for");
    reg_write(REG_CTRL, 0);
    $display("EN cleared with camera A at tile %0d beat %0d and camera B at tile %0d beat %0d",
             cam_plan[0], cam_beat[0], cam_plan[1], cam_beat[1]);
    started = tiles_started;
    cam_stop_plan[1] = -1;
    wait_idle();
    if (tiles_started != started)
      bench_fail("bench: tiles started after EN was cleared");

    // EN set again while the accepted tiles still drain
    enable();
    stop_plan = cam_plan[0] + 1;
    wait_plan_beat(0, stop_plan, 60);
    wait_plan_beat(1, stop_plan, 60);
    reg_write(REG_CTRL, 0);
    wait_plan_beat(0, stop_plan + 1, 0);
    wait_plan_beat(1, stop_plan + 1, 0);
    if (ring_head == ring_tail)
      bench_fail("bench: the block drained before EN was set again");
    enable();
    wait_tiles_out(12, 6000);
    check_tiles_out();
    disable_and_drain();
  endtask

  task automatic test_gaps();
    int gap_tile_cycles;
    write_scene_settings();
    plan_tiles(12, KIND_SCENE, 17);
    cam_gap[0] = 30;
    cam_gap[1] = 30;
    enable();
    wait_tiles_out(12, 12 * 800);
    gap_tile_cycles = figure_tile_cycles();
    $display("FIGURE gap_tile_cycles %0d", gap_tile_cycles);
    if (gap_tile_cycles > 1400 / lanes)
      bench_fail($sformatf("%0d cycles a tile with gaps, above %0d", gap_tile_cycles, 1400 / lanes));
    check_tiles_out();
    disable_and_drain();
  endtask

  // run
  initial begin
    logic [31:0] id;

    // bench state
    cycle = 0;
    cfg_cycle = 0;
    random_state = 32'h2545F491;
    test_random_state = 32'h6C8E9CF5;
    plan_count = 0;
    for (int c = 0; c < 2; c++) begin
      cam_valid_q[c] = 1'b0;
      cam_data_q[c] = '0;
      cam_plan[c] = 0;
      cam_beat[c] = 0;
      cam_started[c] = 0;
      cam_gap[c] = 0;
      cam_gap_left[c] = 0;
      cam_bubble_pct[c] = 0;
      cam_stop_plan[c] = -1;
      cam_stop_beat[c] = -1;
      cam_first_accept_cycle[c] = -1;
    end
    hold_new_tiles = 0;
    start_limit = NEVER;
    restart_plan = 0;
    eye_ready_low_pct = 0;
    eye_block_from = 0;
    eye_block_until = 0;
    eye_valid_last = 1'b0;
    eye_ready_last = 1'b0;
    eye_data_last = '0;
    ring_head = 0;
    ring_tail = 0;
    tiles_started = 0;
    next_eye = 0;
    eye_beat = 0;
    tiles_out = 0;
    tiles_out_total = 0;
    tile_mismatches = 0;
    mismatches_total = 0;
    eye_beats_total = 0;
    reset_shadow();
    en_known_zero = 1;
    checks_armed = 0;
    flush_pending = 0;
    core_resets = 0;
    cfg_resets = 0;
    rst_fall_edge = 0;
    rst_rise_edge = -1;
    rst_fall_time = 0;
    rst_rise_time = 0;
    cfg_fall_edge = 0;
    cfg_rise_edge = -1;
    last_req_edge = -100;
    last_ack_edge = -100;
    last_ack_time = 0;
    last_req_time = 0;
    last_request_clean = 0;
    reg_ack_last = 1'b0;
    reg_accesses = 0;
    lanes = 0;

    // ports
    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    eye_ready = 1'b0;
    eye_ready_q = 1'b0;
    cam_a_valid = 1'b0;
    cam_b_valid = 1'b0;
    cam_a_data = '0;
    cam_b_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    cfg_period_ns = 4.0;
    cfg_phase_ns = 1.13;
    if (test_name == "cfg_reset")
      cfg_phase_ns = 0.21;
    if (test_name == "reset_phase")
      cfg_phase_ns = 2.71;
    watchdog_ns = 150000.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        bench_fail("watchdog: the run did not finish");
      end
    join_none

    // power-on reset of both domains
    core_resets = 1;
    flush_pending = 1;
    repeat (CORE_PORTS_LOW + 1) @(negedge clk);
    checks_armed = 1;
    restart_plan = -1;
    repeat (6) @(negedge clk);
    while (cfg_cycle < CFG_ACK_LOW + 1)
      @(negedge clk);
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    rst_rise_time = $realtime;
    cfg_resets = 1;
    cfg_rst_n = 1'b1;
    cfg_rise_edge = cfg_cycle;

    // lanes
    reg_read(REG_ID, id);
    if (id[31:8] != 24'h000DF1 || id[7:0] < 5 || id[7:0] > 8)
      bench_fail($sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
    check_status(1);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_phase": test_reset_phase();
      "after_reset": test_after_reset();
      "reg_writes": test_reg_writes();
      "extremes": test_extremes();
      "drain": test_drain();
      "enable_clear": test_enable_clear();
      "gaps": test_gaps();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing left behind
    wait_cycles(50);
    if (ring_head != ring_tail || eye_beat != 0)
      bench_fail("tiles left in the block at the end");
    if (mismatches_total != 0)
      bench_fail("wrong eye pixels");
    $display("%0d tiles, %0d eye beats checked, %0d register accesses, %0d core cycles",
             tiles_out_total, eye_beats_total, reg_accesses, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
