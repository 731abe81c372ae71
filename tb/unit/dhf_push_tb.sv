// Unit testbench of dhf_push against a behavioural push, with random pyramids and eye back-pressure
`timescale 1ns / 1ps

module dhf_push_tb;

  localparam int TILES = 40;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              port_rst = 1'b1;
  logic              scan_en = 1'b0;
  logic              start;
  logic              done;
  logic              busy;
  logic              push_rd;
  logic [4:0]        push_row;
  logic [1:0]        push_word;
  logic [255:0]      west_data;
  logic [255:0]      east_data;
  logic              push_l1_rd;
  logic [5:0]        push_l1_addr;
  logic [255:0]      push_l1_data;
  logic              push_l2_rd;
  logic [5:0]        push_l2_addr;
  logic [63:0]       push_l2_data;
  logic [21*64-1:0]  push_l345;
  logic [239:0]      eye_data;
  logic              eye_valid;
  logic              eye_ready = 1'b0;
  logic              eye_idle;
  logic              tile_out;

  dhf_push dut (.*);

  always #0.339 clk = ~clk;

  // Pulled pyramid of the tile in push
  logic [63:0] level0 [32][32];
  logic [63:0] level1 [16][16];
  logic [63:0] level2 [8][8];
  logic [63:0] level3 [4][4];
  logic [63:0] level4 [2][2];
  logic [63:0] level5;

  // Expected eye beats
  logic [239:0] expected [128];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [63:0] random_pixel(input int hole_percent, input bit full_only);
    logic [6:0] coverage;
    int pick;
    pick = $urandom_range(99);
    if (pick < hole_percent)
      return 64'd0;
    if (full_only)
      coverage = 7'd64;
    else if (pick < hole_percent + 20)
      coverage = 7'd64;
    else
      coverage = 7'($urandom_range(64));
    return {15'd0, coverage, 12'($urandom), 30'($urandom)};
  endfunction

  function automatic logic [29:0] blend(input logic [63:0] child, input logic [29:0] parent);
    logic [29:0] result;
    int w;
    w = int'(child[48:42]);
    for (int c = 0; c < 3; c++) begin
      int value;
      value = (w * int'(child[10*c +: 10]) + (64 - w) * int'(parent[10*c +: 10]) + 32) >> 6;
      result[10*c +: 10] = 10'(value);
    end
    return result;
  endfunction

  // New random pyramid and its eye beats
  task automatic make_tile();
    logic [29:0] pushed4 [2][2];
    logic [29:0] pushed3 [4][4];
    logic [29:0] pushed2 [8][8];
    logic [29:0] pushed1 [16][16];
    int holes;
    holes = $urandom_range(80);
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        level0[y][x] = random_pixel(holes, 1'b1);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        level1[y][x] = random_pixel(25, 1'b0);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        level2[y][x] = random_pixel(25, 1'b0);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        level3[y][x] = random_pixel(25, 1'b0);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 2; x++)
        level4[y][x] = random_pixel(25, 1'b0);
    level5 = random_pixel(10, 1'b0);

    for (int i = 0; i < 16; i++)
      push_l345[64*i +: 64] = level3[i / 4][i % 4];
    for (int i = 0; i < 4; i++)
      push_l345[64*(16 + i) +: 64] = level4[i / 2][i % 2];
    push_l345[64*20 +: 64] = level5;

    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 2; x++)
        pushed4[y][x] = blend(level4[y][x], level5[29:0]);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        pushed3[y][x] = blend(level3[y][x], pushed4[y/2][x/2]);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        pushed2[y][x] = blend(level2[y][x], pushed3[y/2][x/2]);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        pushed1[y][x] = blend(level1[y][x], pushed2[y/2][x/2]);
    for (int e = 0; e < 128; e++) begin
      for (int l = 0; l < 8; l++) begin
        int y;
        int x;
        y = e / 4;
        x = 8 * (e % 4) + l;
        if (level0[y][x][48:42] == 7'd64)
          expected[e][30*l +: 30] = level0[y][x][29:0];
        else
          expected[e][30*l +: 30] = pushed1[y/2][x/2];
      end
    end
  endtask

  // Read ports, two cycles from request to data
  logic       level0_pending;
  logic [4:0] level0_row;
  logic [1:0] level0_word;
  logic       level1_pending;
  logic [5:0] level1_addr;
  logic       level2_pending;
  logic [5:0] level2_addr;

  always @(posedge clk) begin
    level0_pending <= push_rd;
    level0_row <= push_row;
    level0_word <= push_word;
    level1_pending <= push_l1_rd;
    level1_addr <= push_l1_addr;
    level2_pending <= push_l2_rd;
    level2_addr <= push_l2_addr;
  end

  // Data registers, random while no read is due
  always @(posedge clk) begin
    logic [255:0] west;
    logic [255:0] east;
    logic [255:0] word;
    for (int j = 0; j < 8; j++) begin
      west[32*j +: 32] = $urandom;
      east[32*j +: 32] = $urandom;
      word[32*j +: 32] = $urandom;
    end
    if (level0_pending) begin
      for (int j = 0; j < 4; j++) begin
        west[64*j +: 64] = level0[level0_row][8*level0_word + j];
        east[64*j +: 64] = level0[level0_row][8*level0_word + 4 + j];
      end
    end
    west_data <= west;
    east_data <= east;
    if (level1_pending) begin
      for (int j = 0; j < 4; j++)
        word[64*j +: 64] = level1[level1_addr[5:2]][4*level1_addr[1:0] + j];
    end
    push_l1_data <= word;
    if (level2_pending)
      push_l2_data <= level2[level2_addr[5:3]][level2_addr[2:0]];
    else
      push_l2_data <= {$urandom, $urandom};
  end

  // Eye back-pressure
  int ready_mode = 0;
  int gap = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: eye_ready <= 1'b1;
      1: eye_ready <= $urandom_range(1) == 1;
      2: begin
        if (gap > 0) begin
          gap <= gap - 1;
          eye_ready <= 1'b0;
        end else if ($urandom_range(99) < 4) begin
          gap <= $urandom_range(80, 16);
          eye_ready <= 1'b0;
        end else begin
          eye_ready <= 1'b1;
        end
      end
      3: eye_ready <= ~eye_ready;
      4: eye_ready <= $urandom_range(9) != 0;
      default: eye_ready <= 1'b0;
    endcase
  end

  // Eye monitor
  logic        checking = 1'b0;
  logic        start_request = 1'b0;
  logic        chain_start = 1'b0;
  int          chain_left = 0;
  int          chained = 0;
  int          beats = 0;
  int          done_count = 0;
  int          first_valid = -1;
  int          start_seen = -1;
  int          done_seen = -1;
  int          last_accept = -1;
  logic        held_valid = 1'b0;
  logic [239:0] held_data;

  always @(posedge clk) begin
    if (checking) begin
      if (port_rst && eye_valid) begin
        $error("eye_valid high during reset at cycle %0d", cycle);
        errors++;
      end
      if (done !== tile_out) begin
        $error("done and tile_out differ at cycle %0d", cycle);
        errors++;
      end
      if (!rst && held_valid && (!eye_valid || eye_data !== held_data)) begin
        $error("eye beat withdrawn or changed before it was taken at cycle %0d", cycle);
        errors++;
      end
      if (!busy && (push_rd || push_l1_rd || push_l2_rd)) begin
        $error("read while idle at cycle %0d", cycle);
        errors++;
      end
      if (done) begin
        done_seen = cycle;
        done_count++;
        if (last_accept != cycle - 1 || beats != 128) begin
          $error("done at cycle %0d after %0d beats, last taken at %0d", cycle, beats, last_accept);
          errors++;
        end
      end
      if (start && done)
        chained++;
      if (start) begin
        start_seen = cycle;
        first_valid = -1;
        beats = 0;
      end
      if (eye_valid && first_valid < 0)
        first_valid = cycle;
      chain_start <= 1'b0;
      held_valid <= eye_valid && !eye_ready;
      held_data <= eye_data;
      if (eye_valid && eye_ready) begin
        if (beats >= 128) begin
          $error("extra eye beat at cycle %0d", cycle);
          errors++;
        end else if (eye_data !== expected[beats]) begin
          $error("beat %0d: got %h expected %h", beats, eye_data, expected[beats]);
          errors++;
        end
        beats++;
        last_accept = cycle;
        if (beats == 128 && chain_left > 0) begin
          chain_left--;
          make_tile();
          chain_start <= 1'b1;
        end
      end
    end
  end

  // A chained tile starts in the cycle in which done is high.
  assign start = start_request | chain_start;

  task automatic begin_tile();
    make_tile();
    start_request <= 1'b1;
    @(posedge clk);
    start_request <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_tiles(input int count, input int limit);
    int waited;
    waited = 0;
    while (done_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $error("%0d of %0d tiles done after %0d cycles, %0d beats taken", done_count, count, limit, beats);
        errors++;
        break;
      end
    end
    @(posedge clk);
  endtask

  task automatic reset_for(input int length);
    rst <= 1'b1;
    port_rst <= 1'b1;
    repeat (length) @(posedge clk);
    rst <= 1'b0;
    port_rst <= 1'b0;
  endtask

  initial begin
    int seed;
    int tile_cycles;
    int startup;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // reset
    repeat (4) @(posedge clk);
    reset_for(3);
    checking = 1'b1;
    @(posedge clk);
    if (busy || done || !eye_idle || eye_valid) begin
      $error("outputs not idle after reset");
      errors++;
    end

    // eye always ready: start-up and tile length
    ready_mode = 0;
    begin_tile();
    wait_tiles(1, 400);
    startup = first_valid - start_seen;
    tile_cycles = done_seen - start_seen;
    $display("FIGURE push_startup_cycles %0d", startup);
    $display("FIGURE push_tile_cycles %0d", tile_cycles);
    if (startup > 20 || tile_cycles > 150) begin
      $error("push too slow: start-up %0d, tile %0d cycles", startup, tile_cycles);
      errors++;
    end

    // random tiles, back-pressure and gaps between tiles
    for (int t = 0; t < TILES; t++) begin
      ready_mode = t % 5;
      repeat ($urandom_range(3)) @(posedge clk);
      begin_tile();
      wait_tiles(t + 2, 20000);
      if (busy || !eye_idle) begin
        $error("busy or eye stage not idle after tile %0d", t);
        errors++;
      end
    end

    // next start in the cycle that done is high
    ready_mode = 4;
    chain_left = 4;
    begin_tile();
    wait_tiles(TILES + 6, 20000);

    // core reset in mid-tile, then a tile in the first cycle after it
    for (int t = 0; t < 3; t++) begin
      int cut;
      ready_mode = 1 + t;
      cut = $urandom_range(110, 5);
      begin_tile();
      while (beats < cut)
        @(posedge clk);
      repeat (t) @(posedge clk);
      reset_for(2 + t * 3);
      if (busy || done || !eye_idle || eye_valid) begin
        $error("outputs not idle after mid-tile reset %0d", t);
        errors++;
      end
      begin_tile();
      wait_tiles(TILES + 7 + t, 20000);
    end

    // reset while the eye is stalled with a full output stage
    ready_mode = 0;
    begin_tile();
    while (beats < 40)
      @(posedge clk);
    ready_mode = 5;
    repeat (12) @(posedge clk);
    if (eye_idle) begin
      $error("eye stage idle while beats are held");
      errors++;
    end
    reset_for(2);
    ready_mode = 0;
    begin_tile();
    wait_tiles(TILES + 10, 400);

    repeat (4) @(posedge clk);
    if (done_count != TILES + 10) begin
      $error("%0d done pulses for %0d tiles", done_count, TILES + 10);
      errors++;
    end
    if (chained != 4) begin
      $error("%0d tiles started with done", chained);
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
