// Unit testbench of both camera chains and the merge
module dhf_scatter_merge_tb;
  parameter int LANES = 8;

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int TILES = 14;
  localparam int BEATS = TILES * 128;
  localparam int HOLD_TILE = 8;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;
  logic enable;
  logic fe_open;
  logic [15:0] gain_a;
  logic [15:0] gain_b;
  logic [11:0] threshold;

  logic [515:0] cam_data [2];
  logic         cam_valid [2];
  logic         cam_ready [2];
  logic         tile_flag [2];
  logic         head_valid [2];
  logic         cam_idle [2];
  logic [515:0] seg_data [2];
  logic [71:0]  code [2];
  logic         warp_ready [2];
  logic         negative [2];
  logic [LANES*43-1:0] slot [2];

  logic         deq;
  logic         seg_load;
  logic [1:0]   seg_index;
  logic         issue_valid;
  logic [2:0]   issue_group;
  logic         fe_start;
  logic         fe_done;
  logic         fe_idle;
  logic         wr_even_valid;
  logic [4:0]   wr_even_row;
  logic [1:0]   wr_even_word;
  logic [255:0] wr_even_data;
  logic         wr_odd_valid;
  logic [4:0]   wr_odd_row;
  logic [1:0]   wr_odd_word;
  logic [255:0] wr_odd_data;

  always #1 clk = ~clk;

  // camera chains, wired as in the top
  for (genvar c = 0; c < 2; c++) begin : g_camera
    dhf_cam_in u_cam_in (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .cam_data   (cam_data[c]),
      .cam_valid  (cam_valid[c]),
      .cam_ready  (cam_ready[c]),
      .enable     (enable),
      .fe_open    (fe_open),
      .other_tile (tile_flag[1-c]),
      .tile       (tile_flag[c]),
      .head_valid (head_valid[c]),
      .deq        (deq),
      .seg_data   (seg_data[c]),
      .idle       (cam_idle[c])
    );

    dhf_warp u_warp (
      .clk      (clk),
      .rst      (rst),
      .fe_start (fe_start),
      .gain     (c == 0 ? gain_a : gain_b),
      .ready    (warp_ready[c]),
      .seg_data (seg_data[c]),
      .code     (code[c]),
      .negative (negative[c])
    );

    dhf_scatter #(
      .LANES (LANES)
    ) u_scatter (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .seg_data    (seg_data[c]),
      .code        (code[c]),
      .negative    (negative[c]),
      .seg_load    (seg_load),
      .seg_index   (seg_index),
      .issue_valid (issue_valid),
      .issue_group (issue_group),
      .slot        (slot[c])
    );
  end

  dhf_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst           (rst),
    .head_valid_a  (head_valid[0]),
    .head_valid_b  (head_valid[1]),
    .idle_a        (cam_idle[0]),
    .idle_b        (cam_idle[1]),
    .deq           (deq),
    .seg_load      (seg_load),
    .seg_index     (seg_index),
    .issue_valid   (issue_valid),
    .issue_group   (issue_group),
    .fe_open       (fe_open),
    .warp_ready_a  (warp_ready[0]),
    .warp_ready_b  (warp_ready[1]),
    .fe_start      (fe_start),
    .fe_done       (fe_done),
    .fe_idle       (fe_idle),
    .threshold     (threshold),
    .slot_a        (slot[0]),
    .slot_b        (slot[1]),
    .wr_even_valid (wr_even_valid),
    .wr_even_row   (wr_even_row),
    .wr_even_word  (wr_even_word),
    .wr_even_data  (wr_even_data),
    .wr_odd_valid  (wr_odd_valid),
    .wr_odd_row    (wr_odd_row),
    .wr_odd_word   (wr_odd_word),
    .wr_odd_data   (wr_odd_data)
  );

  // tile contents and settings
  logic [42:0]  source [2][TILES][32][48];
  logic [15:0]  gain [2][TILES];
  logic [11:0]  limit [TILES];
  logic [255:0] expected [TILES][32][8];
  int           rate [2][TILES];

  // Loop bounds of the model are variables, so that the simulator does not
  // unroll every tile into its own code.
  int  tile_count = TILES;
  int  row_count = 32;
  int  width = 48;

  int  errors = 0;
  int  cycle = 0;
  int  latency_limit = 7;
  int  worst_latency = 0;
  int  seed = 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("UNIT FAIL: %s (cycle %0d)", text, cycle);
    end
  endtask

  function automatic logic [42:0] pixel(bit visible, int depth);
    return {visible, 12'(depth), 30'($urandom)};
  endfunction

  // reference: every source against every slot, by depth
  function automatic logic [42:0] reference_merge(logic [42:0] a, logic [42:0] b, int gap_limit);
    int depth_a;
    int depth_b;
    logic [42:0] result;
    depth_a = int'(a[41:30]);
    depth_b = int'(b[41:30]);
    if (!a[42] && !b[42]) begin
      return '0;
    end
    if (!b[42]) begin
      return a;
    end
    if (!a[42]) begin
      return b;
    end
    if (((depth_a > depth_b) ? depth_a - depth_b : depth_b - depth_a) > gap_limit) begin
      return (depth_a > depth_b) ? a : b;
    end
    result[42] = 1'b1;
    result[41:30] = 12'((depth_a + depth_b + 1) / 2);
    for (int f = 0; f < 3; f++) begin
      result[10*f +: 10] = 10'((int'(a[10*f +: 10]) + int'(b[10*f +: 10]) + 1) / 2);
    end
    return result;
  endfunction

  task automatic build_expected(int t);
    logic [42:0] best [2][32];
    logic [42:0] merged;
    longint product;
    int offset;
    int x;
    for (int r = 0; r < row_count; r++) begin
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < row_count; s++) begin
          best[c][s] = '0;
        end
        for (int s = 0; s < width; s++) begin
          if (source[c][t][r][s][42]) begin
            product = longint'(source[c][t][r][s][41:30]) * longint'($signed(gain[c][t])) + 32768;
            offset = int'(product >>> 16);
            x = s - 8 + offset;
            if (offset >= -8 && offset <= 8 && x >= 0 && x < 32) begin
              if (!best[c][x][42] || source[c][t][r][s][41:30] > best[c][x][41:30]) begin
                best[c][x] = source[c][t][r][s];
              end
            end
          end
        end
      end
      for (int s = 0; s < row_count; s++) begin
        merged = reference_merge(best[0][s], best[1][s], int'(limit[t]));
        expected[t][r][s/4][64*(s%4) +: 64] = {15'd0, merged[42], 6'd0, merged[41:0]};
      end
    end
  endtask

  // directed and random tiles
  task automatic make_tiles();
    int depth;
    for (int t = 0; t < tile_count; t++) begin
      limit[t] = 12'($urandom_range(0, 200));
      for (int c = 0; c < 2; c++) begin
        gain[c][t] = 16'($urandom);
        rate[c][t] = (t % 3 == 0) ? 100 : ((t % 3 == 1) ? 90 : 55);
        for (int r = 0; r < row_count; r++) begin
          for (int s = 0; s < width; s++) begin
            case (t)
              // offsets spread over the whole range, dense collisions
              0, 1: source[c][t][r][s] = pixel($urandom_range(0, 9) != 0, $urandom_range(0, 4095));
              // equal depths within a row
              2: source[c][t][r][s] = pixel($urandom_range(0, 3) != 0, 100 * (r % 8) + 40);
              // offsets of exactly 8 and 9 either way
              3: source[c][t][r][s] = pixel(1'b1, (s % 4 == 0) ? 256 : ((s % 4 == 1) ? 272 : ((s % 4 == 2) ? 273 : 240)));
              // extreme depths
              4: source[c][t][r][s] = pixel($urandom_range(0, 1) == 1, ($urandom_range(0, 1) == 1) ? 4095 : 0);
              // nothing visible
              5: source[c][t][r][s] = pixel(1'b0, $urandom_range(0, 4095));
              // one camera only
              6: source[c][t][r][s] = pixel(c == 0, $urandom_range(0, 4095));
              default: source[c][t][r][s] = pixel($urandom_range(0, 4) != 0, $urandom_range(0, 4095));
            endcase
          end
        end
      end
    end

    // gains: small so that most sources land, both signs, zero and extremes
    gain[0][0] = 16'd1024;
    gain[1][0] = -16'sd1024;
    gain[0][1] = -16'sd200;
    gain[1][1] = 16'd300;
    gain[0][2] = 16'd5000;
    gain[1][2] = -16'sd5000;
    gain[0][3] = 16'd2048;
    gain[1][3] = -16'sd2048;
    gain[0][4] = 16'h7fff;
    gain[1][4] = 16'h8000;
    gain[0][6] = 16'd0;
    gain[1][6] = 16'd700;
    gain[0][7] = 16'd0;
    gain[1][7] = 16'd0;
    gain[0][9] = 16'd128;
    gain[1][9] = -16'sd128;
    gain[0][10] = -16'sd60;
    gain[1][10] = 16'd90;
    limit[2] = 12'd0;
    limit[4] = 12'd4095;
    limit[9] = 12'd4095;
    limit[10] = 12'd0;
    for (int t = 11; t < TILES; t++) begin
      for (int c = 0; c < 2; c++) begin
        depth = $urandom_range(0, 2);
        gain[c][t] = (depth == 0) ? 16'($urandom) : 16'($signed(16'($urandom_range(0, 1200))) - 16'sd600);
      end
    end
  endtask

  // cameras
  int sent [2];
  int hold_b = 0;

  function automatic logic [515:0] beat(int c, int b);
    logic [515:0] data;
    for (int l = 0; l < 12; l++) begin
      data[43*l +: 43] = source[c][b / 128][(b % 128) / 4][12 * (b % 4) + l];
    end
    return data;
  endfunction

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst || sent[c] >= BEATS || (c == 1 && hold_b != 0 && sent[1] == HOLD_TILE * 128)) begin
        cam_valid[c] <= 1'b0;
      end else if ($urandom_range(1, 100) <= rate[c][sent[c] / 128]) begin
        cam_valid[c] <= 1'b1;
        cam_data[c] <= beat(c, sent[c]);
      end else begin
        cam_valid[c] <= 1'b0;
        cam_data[c] <= 516'($urandom);
      end
    end
  end

  // register model: settings of the next tile to start
  int started = 0;

  always @(negedge clk) begin
    gain_a <= gain[0][started < TILES ? started : 0];
    gain_b <= gain[1][started < TILES ? started : 0];
    threshold <= limit[started < TILES ? started : 0];
  end

  // sequencer model: no start for a while after each start
  int closed = 12;

  always @(negedge clk) begin
    if (closed > 0) begin
      closed <= closed - 1;
    end
    fe_open <= !rst && closed <= 1;
  end

  // checks at each edge
  int  written [TILES];
  bit  stored [TILES][32][8];
  int  write_tile = 0;
  bit  done_due = 1'b0;
  bit  enable_before = 1'b0;
  int  loads = 0;
  int  load_cycle [TILES][32][4];
  int  merged_tile = 0;
  int  split_groups = 0;

  task automatic check_word(logic valid, logic [4:0] row, logic [1:0] word, int parity, logic [255:0] data);
    int w;
    if (!valid) begin
      return;
    end
    w = 2 * int'(word) + parity;
    if (write_tile >= TILES) begin
      fail("write after the last tile");
      return;
    end
    if (stored[write_tile][row][w]) begin
      fail($sformatf("tile %0d row %0d word %0d written twice", write_tile, row, w));
    end
    stored[write_tile][row][w] = 1'b1;
    written[write_tile]++;
    if (data !== expected[write_tile][row][w]) begin
      fail($sformatf("tile %0d row %0d word %0d: %h, expected %h", write_tile, row, w, data, expected[write_tile][row][w]));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (cam_ready[0] || cam_ready[1]) begin
        fail("ready during reset");
      end
    end else begin
      // camera transfers and the enable rule
      for (int c = 0; c < 2; c++) begin
        if (cam_valid[c] && cam_ready[c]) begin
          if (sent[c] % 128 == 0 && !enable_before && sent[1-c] <= sent[c]) begin
            fail($sformatf("camera %0d took the first beat of tile %0d while disabled", c, sent[c] / 128));
          end
          sent[c]++;
        end
      end

      // tile starts
      if (fe_start) begin
        if (!fe_open) begin
          fail("tile start while closed");
        end
        started++;
        closed = $urandom_range(0, 40);
      end

      // segment loads
      if (seg_load) begin
        if (int'(seg_index) != loads % 4) begin
          fail("segment out of order");
        end
        if (loads / 128 < TILES) begin
          load_cycle[loads / 128][(loads % 128) / 4][loads % 4] = cycle;
        end
        loads++;
      end

      // latency of every slot, from the segment register to the merged pixel register
      if (u_merge.mp_valid) begin
        for (int i = 0; i < LANES; i++) begin
          int x;
          int need;
          int latency;
          int base;
          base = 32 - LANES * (GROUPS - int'(u_merge.mp_group));
          x = base + i;
          need = (x + 16) / 12;
          // a split group delivers its lower and upper slots in two issues
          if (x >= 0 && merged_tile < TILES
              && ((need == ((base < 0 ? 0 : base) + 16) / 12) ? u_merge.mp_lower : u_merge.mp_upper)) begin
            latency = cycle - load_cycle[merged_tile][u_merge.mp_row][need];
            if (latency > worst_latency) begin
              worst_latency = latency;
            end
          end
        end
        if (u_merge.mp_lower && !u_merge.mp_upper) begin
          split_groups++;
        end
        if (u_merge.mp_last) begin
          merged_tile++;
        end
      end

      // level-0 writes and tile done
      if (fe_done != done_due) begin
        fail("tile done out of place");
      end
      done_due = 1'b0;
      check_word(wr_even_valid, wr_even_row, wr_even_word, 0, wr_even_data);
      check_word(wr_odd_valid, wr_odd_row, wr_odd_word, 1, wr_odd_data);
      if (write_tile < TILES && written[write_tile] == 256) begin
        write_tile++;
        done_due = 1'b1;
      end
    end
    enable_before = enable;
  end

  // run
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("latency_limit=%d", latency_limit)) begin
    end
    make_tiles();
    for (int t = 0; t < tile_count; t++) begin
      build_expected(t);
    end
    if ($test$plusargs("inject_error")) begin
      expected[3][17][5][100] = ~expected[3][17][5][100];
    end

    rst = 1'b1;
    enable = 1'b0;
    sent[0] = 0;
    sent[1] = 0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    enable = 1'b1;

    // Stop camera B at the start of one tile, clear EN once camera A is in
    // it, and release B: the tile must still finish, and the next must wait.
    wait (sent[1] == HOLD_TILE * 128);
    hold_b = 1;
    wait (sent[0] >= HOLD_TILE * 128 + 1);
    @(negedge clk);
    enable = 1'b0;
    repeat (30) @(negedge clk);
    hold_b = 0;
    wait (write_tile == HOLD_TILE + 1);
    repeat (40) @(negedge clk);
    if (sent[0] > (HOLD_TILE + 1) * 128 || sent[1] > (HOLD_TILE + 1) * 128) begin
      fail("a tile started while EN was clear");
    end
    if (!fe_idle) begin
      fail("not idle with EN clear between tiles");
    end
    enable = 1'b1;

    wait (write_tile == TILES);
    repeat (20) @(negedge clk);
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (!fe_idle) begin
      fail("not idle after the last tile");
    end
    $display("FIGURE worst_latency %0d", worst_latency);
    $display("FIGURE split_groups %0d", split_groups);
    // The once-only write check means little unless some group was split.
    // At 6 lanes all slots of a group need the same last segment, so none splits.
    if (split_groups == 0 && LANES != 6) begin
      fail("no group issued in two parts");
    end
    $display("FIGURE cycles %0d", cycle);
    if (worst_latency > latency_limit) begin
      fail($sformatf("worst latency %0d above %0d", worst_latency, latency_limit));
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("UNIT FAIL: watchdog, %0d of %0d tiles written", write_tile, TILES);
    $fatal(1);
  end
endmodule
