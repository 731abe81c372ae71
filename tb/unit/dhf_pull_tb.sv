// Unit testbench of the pull side: level-0 halves, both quads and the stream, against a behavioural pull
`timescale 1ns / 1ps

module dhf_pull_tb #(
  parameter int LANES = 8
);

  localparam int TILES = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.339 clk = ~clk;

  // Level-0 write, pull and push ports of both halves
  logic [1:0]   wr_buf = '0;
  logic         wr_valid = 1'b0;
  logic [4:0]   wr_row = '0;
  logic [1:0]   wr_word = '0;
  logic [255:0] wr_even_data = '0;
  logic [255:0] wr_odd_data = '0;
  logic [1:0]   pull_buf = '0;
  logic [1:0]   push_buf = '0;
  logic         push_rd = 1'b0;
  logic [4:0]   push_row = '0;
  logic [1:0]   push_word = '0;
  logic [255:0] west_top;
  logic [255:0] west_bottom;
  logic [255:0] east_top;
  logic [255:0] east_bottom;
  logic [255:0] west_push;
  logic [255:0] east_push;

  // Stream ports
  logic              start = 1'b0;
  logic              done;
  logic              busy;
  logic              l12_buf = 1'b0;
  logic [3:0]        bg_shift = '0;
  logic [16*7-1:0]   bg_table = '0;
  logic              pull_rd;
  logic [5:0]        pull_addr;
  logic              pull_sel;
  logic              west_valid;
  logic [127:0]      west_parent;
  logic              east_valid;
  logic [127:0]      east_parent;
  logic              push_l1_rd = 1'b0;
  logic [5:0]        push_l1_addr = '0;
  logic [255:0]      push_l1_data;
  logic              push_l2_rd = 1'b0;
  logic [5:0]        push_l2_addr = '0;
  logic [63:0]       push_l2_data;
  logic [21*64-1:0]  push_l345;

  dhf_l0_bank_half u_west (
    .clk (clk), .rst (rst),
    .wr_buf (wr_buf), .wr_valid (wr_valid), .wr_row (wr_row), .wr_word (wr_word), .wr_data (wr_even_data),
    .pull_buf (pull_buf), .pull_rd (pull_rd), .pull_addr (pull_addr),
    .pull_top (west_top), .pull_bottom (west_bottom),
    .push_buf (push_buf), .push_rd (push_rd), .push_row (push_row), .push_word (push_word),
    .push_data (west_push)
  );

  dhf_l0_bank_half u_east (
    .clk (clk), .rst (rst),
    .wr_buf (wr_buf), .wr_valid (wr_valid), .wr_row (wr_row), .wr_word (wr_word), .wr_data (wr_odd_data),
    .pull_buf (pull_buf), .pull_rd (pull_rd), .pull_addr (pull_addr),
    .pull_top (east_top), .pull_bottom (east_bottom),
    .push_buf (push_buf), .push_rd (push_rd), .push_row (push_row), .push_word (push_word),
    .push_data (east_push)
  );

  dhf_pull_quad #(.LANES (LANES)) u_west_quad (
    .clk (clk), .rst (rst), .scan_en (scan_en), .bg_shift (bg_shift), .bg_table (bg_table),
    .in_valid (pull_rd), .in_sel (pull_sel), .in_top (west_top), .in_bottom (west_bottom),
    .out_valid (west_valid), .out_parent (west_parent)
  );

  dhf_pull_quad #(.LANES (LANES)) u_east_quad (
    .clk (clk), .rst (rst), .scan_en (scan_en), .bg_shift (bg_shift), .bg_table (bg_table),
    .in_valid (pull_rd), .in_sel (pull_sel), .in_top (east_top), .in_bottom (east_bottom),
    .out_valid (east_valid), .out_parent (east_parent)
  );

  dhf_pull_stream #(.LANES (LANES)) dut (.*);

  // Behavioural pull
  typedef logic [48:0] pixel_t;

  typedef struct {
    pixel_t level0 [32][32];
    pixel_t level1 [16][16];
    pixel_t level2 [8][8];
    pixel_t level3 [4][4];
    pixel_t level4 [2][2];
    pixel_t level5;
    logic [3:0] shift;
    logic [16*7-1:0] weights;
  } tile_t;

  tile_t tiles [TILES];

  function automatic pixel_t parent_of(pixel_t c0, pixel_t c1, pixel_t c2, pixel_t c3,
                                       logic [3:0] shift, logic [16*7-1:0] weights);
    pixel_t child [4];
    longint nearest;
    longint total;
    longint sum [4];
    pixel_t result;
    child[0] = c0;
    child[1] = c1;
    child[2] = c2;
    child[3] = c3;
    nearest = -1;
    for (int i = 0; i < 4; i++)
      if (child[i][48:42] != 0 && longint'(child[i][41:30]) > nearest)
        nearest = longint'(child[i][41:30]);
    total = 0;
    for (int c = 0; c < 4; c++)
      sum[c] = 0;
    for (int i = 0; i < 4; i++) begin
      longint index;
      longint weight;
      if (child[i][48:42] == 0)
        continue;
      index = (nearest - longint'(child[i][41:30])) >> shift;
      if (index > 15)
        index = 15;
      weight = longint'(child[i][48:42]) * longint'(weights[7*index +: 7]);
      total += weight;
      sum[0] += weight * longint'(child[i][9:0]);
      sum[1] += weight * longint'(child[i][19:10]);
      sum[2] += weight * longint'(child[i][29:20]);
      sum[3] += weight * longint'(child[i][41:30]);
    end
    if (total == 0)
      return '0;
    result[9:0] = 10'((2 * sum[0] + total) / (2 * total));
    result[19:10] = 10'((2 * sum[1] + total) / (2 * total));
    result[29:20] = 10'((2 * sum[2] + total) / (2 * total));
    result[41:30] = 12'((2 * sum[3] + total) / (2 * total));
    result[48:42] = (total >> 6) > 64 ? 7'd64 : 7'(total >> 6);
    return result;
  endfunction

  // Test tiles
  // Depths are drawn from a few bands so that quads mix near and far children,
  // and some tiles take the extremes of every field.
  function automatic pixel_t draw_pixel(int kind, int band_count);
    pixel_t p;
    int band;
    if ($urandom_range(99) < 30 && kind != 2)
      return '0;
    band = $urandom_range(band_count - 1);
    p[48:42] = 7'd64;
    case (kind)
      2: begin
        p[41:30] = 12'hfff;
        p[29:0] = {3{10'h3ff}};
      end
      3: begin
        p[41:30] = 12'(1000 + $urandom_range(1));
        p[29:0] = 30'($urandom);
      end
      default: begin
        p[41:30] = 12'(band * 4095 / band_count + $urandom_range(4095 / band_count));
        p[29:0] = 30'($urandom);
      end
    endcase
    return p;
  endfunction

  task automatic make_tile(int n);
    int kind;
    int bands;
    kind = n % 5;
    bands = 1 + $urandom_range(6);
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++)
        tiles[n].level0[y][x] = (kind == 4) ? '0 : draw_pixel(kind, bands);
    tiles[n].shift = (n % 3 == 0) ? 4'($urandom_range(15)) : 4'($urandom_range(6));
    for (int i = 0; i < 16; i++)
      tiles[n].weights[7*i +: 7] = 7'($urandom_range(64));
    if (n % 4 == 1)
      tiles[n].weights = {16{7'd64}};
    if (n % 4 == 2)
      tiles[n].weights[7*15 +: 7] = 7'd0;

    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        tiles[n].level1[y][x] = parent_of(tiles[n].level0[2*y][2*x], tiles[n].level0[2*y][2*x+1],
                                          tiles[n].level0[2*y+1][2*x], tiles[n].level0[2*y+1][2*x+1],
                                          tiles[n].shift, tiles[n].weights);
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        tiles[n].level2[y][x] = parent_of(tiles[n].level1[2*y][2*x], tiles[n].level1[2*y][2*x+1],
                                          tiles[n].level1[2*y+1][2*x], tiles[n].level1[2*y+1][2*x+1],
                                          tiles[n].shift, tiles[n].weights);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        tiles[n].level3[y][x] = parent_of(tiles[n].level2[2*y][2*x], tiles[n].level2[2*y][2*x+1],
                                          tiles[n].level2[2*y+1][2*x], tiles[n].level2[2*y+1][2*x+1],
                                          tiles[n].shift, tiles[n].weights);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 2; x++)
        tiles[n].level4[y][x] = parent_of(tiles[n].level3[2*y][2*x], tiles[n].level3[2*y][2*x+1],
                                          tiles[n].level3[2*y+1][2*x], tiles[n].level3[2*y+1][2*x+1],
                                          tiles[n].shift, tiles[n].weights);
    tiles[n].level5 = parent_of(tiles[n].level4[0][0], tiles[n].level4[0][1],
                                tiles[n].level4[1][0], tiles[n].level4[1][1],
                                tiles[n].shift, tiles[n].weights);
  endtask

  // Checks
  int errors = 0;
  int cycle = 0;
  int pull_cycles [TILES];

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #20000;
    $error("watchdog at cycle %0d", cycle);
    $finish;
  end

  int checks = 0;

  task automatic compare(string what, int n, int y, int x, logic [63:0] got, pixel_t want);
    checks++;
    if (got !== {15'd0, want}) begin
      if (errors < 20)
        $display("ERROR tile %0d %s (%0d,%0d): got %h want %h at cycle %0d", n, what, x, y, got, want, cycle);
      errors++;
    end
  endtask

  // Engine words and level-1 writes, read on falling edges while the
  // registers hold still
  int level1_writes [64];
  int level2_writes [64];
  logic [3:0][48:0] word_before;
  logic first_half = 1'b0;
  logic second_half = 1'b0;

  task automatic report(string text);
    if (errors < 20)
      $display("ERROR %s at cycle %0d", text, cycle);
    errors++;
  endtask

  function automatic bit bad_hole(logic [48:0] word);
    return word[48:42] == '0 && word != '0;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      // A hole is all zeros at every level
      if (|dut.u_engine.out_valid && bad_hole(dut.u_engine.out_parent))
        report($sformatf("level 2 to 5 hole word %h", dut.u_engine.out_parent));
      if (west_valid && (bad_hole(west_parent[48:0]) || bad_hole(west_parent[112:64])))
        report($sformatf("level 1 west hole word %h", west_parent));
      if (east_valid && (bad_hole(east_parent[48:0]) || bad_hole(east_parent[112:64])))
        report($sformatf("level 1 east hole word %h", east_parent));

      // At 5 to 7 lanes each pixel of the level-1 word register changes only
      // with its own half of the word
      if (LANES != 8)
        for (int j = 0; j < 4; j++)
          if (dut.level1_word[j] !== word_before[j] && !((j % 2 == 0) ? first_half : second_half))
            report($sformatf("level-1 word pixel %0d written outside its half", j));
    end
    word_before = dut.level1_word;
    first_half = west_valid && !dut.level1_half;
    second_half = west_valid && dut.level1_half;

    for (int set = 0; set < 2; set++) begin
      if (dut.l1_we[set])
        level1_writes[dut.l1_addr[set]]++;
      if (dut.l2_we[set])
        level2_writes[dut.l2_addr[set][5:0]]++;
    end
  end

  // Stimulus changes on falling edges, away from the gated clocks
  // Merge side: writes tile n into level-0 buffer n mod 3
  task automatic write_tile(int n);
    for (int y = 0; y < 32; y++)
      for (int k = 0; k < 4; k++) begin
        @(negedge clk);
        wr_buf <= 2'(n % 3);
        wr_valid <= 1'b1;
        wr_row <= 5'(y);
        wr_word <= 2'(k);
        for (int j = 0; j < 4; j++) begin
          wr_even_data[64*j +: 64] <= {15'd0, tiles[n].level0[y][8*k+j]};
          wr_odd_data[64*j +: 64] <= {15'd0, tiles[n].level0[y][8*k+4+j]};
        end
      end
    @(negedge clk);
    wr_valid <= 1'b0;
  endtask

  // Pull side: tile n from buffer n mod 3 into set l12_buf
  task automatic pull_tile(int n);
    int begin_cycle;
    @(negedge clk);
    level1_writes = '{default: 0};
    level2_writes = '{default: 0};
    pull_buf <= 2'(n % 3);
    bg_shift <= tiles[n].shift;
    bg_table <= tiles[n].weights;
    start <= 1'b1;
    begin_cycle = cycle + 1;
    @(negedge clk);
    start <= 1'b0;
    do
      @(negedge clk);
    while (!done);
    pull_cycles[n] = cycle - begin_cycle;
    // Every level-1 and level-2 word written once
    for (int a = 0; a < 64; a++)
      if (level1_writes[a] != 1 || level2_writes[a] != 1)
        report($sformatf("tile %0d address %0d: %0d level-1 and %0d level-2 writes", n, a,
                         level1_writes[a], level2_writes[a]));
    // Scramble the settings once the tile is done
    bg_shift <= 4'($urandom);
    bg_table <= {4{28'($urandom)}};
  endtask

  // Push side: tile n from buffer n mod 3 and the set not written by pull
  // Requests travel down a delay line, and the data is compared two cycles on.
  int push_tile_number = 0;
  logic [1:0] level0_pending = '0;
  logic [1:0][6:0] level0_request;
  logic [1:0] level1_pending = '0;
  logic [1:0] level2_pending = '0;
  logic [1:0][5:0] level1_request;
  logic [1:0][5:0] level2_request;

  always @(posedge clk) begin
    level0_pending <= {level0_pending[0], push_rd};
    level0_request <= {level0_request[0], push_row, push_word};
    level1_pending <= {level1_pending[0], push_l1_rd};
    level1_request <= {level1_request[0], push_l1_addr};
    level2_pending <= {level2_pending[0], push_l2_rd};
    level2_request <= {level2_request[0], push_l2_addr};
    if (level0_pending[1]) begin
      int row;
      int word;
      row = int'(level0_request[1][6:2]);
      word = int'(level0_request[1][1:0]);
      for (int j = 0; j < 4; j++) begin
        compare("level 0 west", push_tile_number, row, 8 * word + j, west_push[64*j +: 64],
                tiles[push_tile_number].level0[row][8*word+j]);
        compare("level 0 east", push_tile_number, row, 8 * word + 4 + j, east_push[64*j +: 64],
                tiles[push_tile_number].level0[row][8*word+4+j]);
      end
    end
    if (level1_pending[1]) begin
      int address;
      address = int'(level1_request[1]);
      for (int j = 0; j < 4; j++)
        compare("level 1", push_tile_number, address / 4, 4 * (address % 4) + j, push_l1_data[64*j +: 64],
                tiles[push_tile_number].level1[address/4][4*(address%4)+j]);
    end
    if (level2_pending[1]) begin
      int address;
      address = int'(level2_request[1]);
      compare("level 2", push_tile_number, address / 8, address % 8, push_l2_data,
              tiles[push_tile_number].level2[address/8][address%8]);
    end
  end

  task automatic push_tile(int n);
    push_tile_number = n;
    for (int y = 0; y < 32; y++)
      for (int k = 0; k < 4; k++) begin
        @(negedge clk);
        push_buf <= 2'(n % 3);
        push_rd <= 1'b1;
        push_row <= 5'(y);
        push_word <= 2'(k);
      end
    @(negedge clk);
    push_rd <= 1'b0;

    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      push_l1_rd <= 1'b1;
      push_l1_addr <= 6'(a);
      push_l2_rd <= 1'b1;
      push_l2_addr <= 6'(63 - a);
      // Idle cycles between reads, where the read data must hold
      if (a % 7 == 3) begin
        @(negedge clk);
        push_l1_rd <= 1'b0;
        push_l2_rd <= 1'b0;
      end
    end
    @(negedge clk);
    push_l1_rd <= 1'b0;
    push_l2_rd <= 1'b0;
    repeat (3) @(negedge clk);
    check_upper(n);
  endtask

  task automatic check_upper(int n);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4; x++)
        compare("level 3", n, y, x, push_l345[64*(4*y+x) +: 64], tiles[n].level3[y][x]);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 2; x++)
        compare("level 4", n, y, x, push_l345[64*(16+2*y+x) +: 64], tiles[n].level4[y][x]);
    compare("level 5", n, 0, 0, push_l345[64*20 +: 64], tiles[n].level5);
  endtask

  // Slots: merge writes tile s, pull takes tile s-1 and push reads tile s-2
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int n = 0; n < TILES; n++)
      make_tile(n);

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    // A reset in the middle of a pull leaves the stream idle and ready
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (90) @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (busy || done || pull_rd) begin
      $display("ERROR stream active after reset");
      errors++;
    end

    for (int slot = 0; slot < TILES + 2; slot++) begin
      fork
        if (slot < TILES)
          write_tile(slot);
        if (slot >= 1 && slot - 1 < TILES)
          pull_tile(slot - 1);
        if (slot >= 2)
          push_tile(slot - 2);
      join
      repeat (3) @(negedge clk);
      if (slot >= 2)
        check_upper(slot - 2);
      l12_buf <= ~l12_buf;
    end

    if (busy) begin
      $error("stream still busy after the last tile");
      errors++;
    end

    for (int n = 0; n < TILES; n++)
      $display("tile %0d pull cycles %0d", n, pull_cycles[n]);
    $display("%0d pixels compared", checks);
    $display("FIGURE pull_cycles %0d", pull_cycles[TILES-1]);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
