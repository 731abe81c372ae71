// Pull controller and levels 1 to 5 of one tile.
// Level 0 is read in Z order, so the level-1 words arrive as row pairs of one
// column and four successive level-2 parents always form one level-3 quad. One
// parent engine serves levels 2 to 5 from that stream: level-1 words go to the
// level-1 SRAM and pair into level-2 quads, level-2 parents go to the level-2
// SRAM and collect into level-3 quads, and levels 3 to 5 are kept in flops.
// At 8 lanes every fifth read slot is left empty to make room for level 3.
module dhf_pull_stream #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start,
  output logic              done,
  output logic              busy,

  input  logic              l12_buf,
  input  logic [3:0]        bg_shift,
  input  logic [16*7-1:0]   bg_table,

  output logic              pull_rd,
  output logic [5:0]        pull_addr,
  output logic              pull_sel,

  input  logic              west_valid,
  input  logic [127:0]      west_parent,
  input  logic              east_valid,
  input  logic [127:0]      east_parent,

  input  logic              push_l1_rd,
  input  logic [5:0]        push_l1_addr,
  output logic [255:0]      push_l1_data,
  input  logic              push_l2_rd,
  input  logic [5:0]        push_l2_addr,
  output logic [63:0]       push_l2_data,
  output logic [21*64-1:0]  push_l345
);

  localparam bit FAST = LANES == 8;

  // Engine result kinds
  localparam int LEVEL2 = 0;
  localparam int LEVEL3 = 1;
  localparam int LEVEL4 = 2;
  localparam int LEVEL5 = 3;

  // Z order
  // Index {d, c, b, a, r1, r0} reads level-1 row {d, b, r1, r0} and word {c, a}.
  function automatic logic [5:0] level1_address(logic [5:0] index);
    return {index[5], index[3], index[1], index[0], index[4], index[2]};
  endfunction

  // Parent {d, c, b, a, r, h} of the level-2 stream lies at row {d, b, r}, column {c, a, h}.
  function automatic logic [5:0] level2_address(logic [5:0] index);
    return {index[5], index[3], index[1], index[4], index[2], index[0]};
  endfunction

  // Level-3 parent {d, c, b, a} lies at row {d, b}, column {c, a}.
  function automatic logic [3:0] level3_index(logic [3:0] index);
    return {index[3], index[1], index[2], index[0]};
  endfunction

  // Run state
  logic       running;
  logic       finished;
  logic [6:0] read_count;
  logic [2:0] read_phase;
  logic       read_sel;
  logic       read_now;

  always_comb begin
    read_now = running & ~read_count[6];
    if (FAST)
      read_now = read_now & (read_phase != 3'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      read_count <= '0;
      read_phase <= '0;
      read_sel <= 1'b0;
      pull_rd <= 1'b0;
      done <= 1'b0;
    end else begin
      pull_rd <= read_now;
      done <= finished;
      if (start) begin
        running <= 1'b1;
        read_count <= '0;
        read_phase <= '0;
        read_sel <= 1'b0;
      end else if (running) begin
        if (finished)
          running <= 1'b0;
        if (FAST) begin
          read_phase <= (read_phase == 3'd4) ? 3'd0 : read_phase + 3'd1;
          if (read_now)
            read_count <= read_count + 7'd1;
        end else if (read_now) begin
          read_sel <= ~read_sel;
          if (read_sel)
            read_count <= read_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pull_addr <= level1_address(read_count[5:0]);
    pull_sel <= read_sel;
  end

  assign busy = running;

  // Clock gates
  logic gclk_stream;
  logic gclk_engine;
  logic engine_busy;
  logic [3:0] engine_in_valid;

  dhf_clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (running | start | rst),
    .test_enable (scan_en),
    .gclk        (gclk_stream)
  );

  dhf_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      ((|engine_in_valid) | engine_busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk_engine)
  );

  // Level-1 words
  // At 5 to 7 lanes the word arrives in two halves, pixels 0 and 2 first.
  logic [3:0][48:0] level1_word;
  logic             level1_valid;
  logic             level1_half;
  logic [5:0]       level1_count;

  always_ff @(posedge gclk_stream) begin
    if (rst | start) begin
      level1_valid <= 1'b0;
      level1_half <= 1'b0;
    end else begin
      level1_valid <= west_valid & (FAST | level1_half);
      if (!FAST && west_valid)
        level1_half <= ~level1_half;
    end
  end

  if (FAST) begin : g_word_fast
    always_ff @(posedge gclk_stream) begin
      level1_word <= {east_parent[112:64], east_parent[48:0], west_parent[112:64], west_parent[48:0]};
    end
  end else begin : g_word_slow
    always_ff @(posedge gclk_stream) begin
      if (west_valid && !level1_half) begin
        level1_word[0] <= west_parent[48:0];
        level1_word[2] <= east_parent[48:0];
      end
      if (west_valid && level1_half) begin
        level1_word[1] <= west_parent[48:0];
        level1_word[3] <= east_parent[48:0];
      end
    end
  end

  always_ff @(posedge gclk_stream) begin
    if (rst | start)
      level1_count <= '0;
    else if (level1_valid)
      level1_count <= level1_count + 6'd1;
  end

  // Level-2 quads
  // An even-row word waits for the odd-row word below it. The odd word gives
  // its left quad at once and its right quad a cycle later, when the next even
  // word may already be in level1_word.
  logic             gclk_even;
  logic [3:0][48:0] level1_even;
  logic [1:0][48:0] level1_right;
  logic             quad_left;
  logic             quad_right;

  dhf_clock_gate u_gate_even (
    .clk         (clk),
    .enable      ((level1_valid & ~level1_count[0]) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_even)
  );

  always_ff @(posedge gclk_even)
    level1_even <= level1_word;

  always_ff @(posedge gclk_stream)
    level1_right <= level1_word[3:2];

  assign quad_left = level1_valid & level1_count[0];

  always_ff @(posedge gclk_stream) begin
    if (rst | start)
      quad_right <= 1'b0;
    else
      quad_right <= quad_left;
  end

  // Engine results
  logic [3:0]  engine_out_valid;
  logic [48:0] engine_parent;

  // Level-3 quads from the level-2 results
  logic             gclk_collect;
  logic             gclk_pending;
  logic [3:1][48:0] collector;
  logic [1:0]       collect_count;
  logic             collect_done;
  logic [3:0][48:0] pending;
  logic             pending_valid;
  logic             issue_level3;
  logic             direct_level3;

  assign collect_done = engine_out_valid[LEVEL2] & (collect_count == 2'd3);

  dhf_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (engine_out_valid[LEVEL2] | rst),
    .test_enable (scan_en),
    .gclk        (gclk_collect)
  );

  dhf_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (collect_done | rst),
    .test_enable (scan_en),
    .gclk        (gclk_pending)
  );

  always_ff @(posedge gclk_collect)
    collector <= {engine_parent, collector[3:2]};

  always_ff @(posedge gclk_pending)
    pending <= {engine_parent, collector};

  always_ff @(posedge gclk_stream) begin
    if (rst | start) begin
      collect_count <= '0;
      pending_valid <= 1'b0;
    end else begin
      if (engine_out_valid[LEVEL2])
        collect_count <= collect_count + 2'd1;
      if (collect_done && !direct_level3)
        pending_valid <= 1'b1;
      else if (issue_level3)
        pending_valid <= 1'b0;
    end
  end

  // Level 3 to 5 flops, two sets
  // Every pixel of a set has its own clock gate, opened for its one write.
  logic [1:0][20:0][48:0] upper;
  logic [4:0]             level3_count;
  logic [1:0]             level4_count;
  logic [4:0]             write_index;
  logic                   write_upper;

  always_comb begin
    write_upper = 1'b1;
    write_index = 5'd20;
    if (engine_out_valid[LEVEL3])
      write_index = {1'b0, level3_index(level3_count[3:0])};
    else if (engine_out_valid[LEVEL4])
      write_index = 5'd16 + {3'd0, level4_count};
    else if (!engine_out_valid[LEVEL5])
      write_upper = 1'b0;
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < 21; k++) begin : g_pixel
      logic gclk_pixel;

      dhf_clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      ((write_upper & (write_index == 5'(k)) & (l12_buf == 1'(s))) | rst),
        .test_enable (scan_en),
        .gclk        (gclk_pixel)
      );

      logic [48:0] pixel;

      always_ff @(posedge gclk_pixel)
        pixel <= engine_parent;

      assign upper[s][k] = pixel;
    end
  end

  always_ff @(posedge gclk_stream) begin
    if (rst | start) begin
      level3_count <= '0;
      level4_count <= '0;
    end else begin
      if (engine_out_valid[LEVEL3])
        level3_count <= level3_count + 5'd1;
      if (engine_out_valid[LEVEL4])
        level4_count <= level4_count + 2'd1;
    end
  end

  // Engine issue
  // Level 2 comes first, since its words are not held. A quad whose last
  // child is leaving the engine is issued at once with that child taken from
  // the engine output, which saves a cycle on each level of the tail. While
  // level 2 holds the engine, a level-3 quad waits in pending and a level-4
  // quad is read from the flops later. Level 5 is never held up, because
  // nothing else is left to issue when the last level-4 parent comes out.
  // The child select is an AND-OR over exclusive enables, with both flop sets
  // as sources so that the set choice merges into it.
  logic [2:0]       level4_issued;
  logic             issue_level4;
  logic             level4_last;
  logic             level5_last;
  logic             direct_level4;
  logic             issue_level5;
  logic [3:0][48:0] engine_child;
  logic [3:0][48:0] engine_in_child;
  logic [3:0]       engine_kind;

  assign level4_last = engine_out_valid[LEVEL3] & (level3_count[1:0] == 2'd3) & (level4_issued == level3_count[4:2]);
  assign level5_last = engine_out_valid[LEVEL4] & (level4_count == 2'd3);

  always_comb begin
    issue_level3 = 1'b0;
    direct_level3 = 1'b0;
    issue_level4 = 1'b0;
    direct_level4 = 1'b0;
    issue_level5 = 1'b0;
    if (!quad_left && !quad_right) begin
      if (pending_valid)
        issue_level3 = 1'b1;
      else if (collect_done)
        direct_level3 = 1'b1;
      else if (!level4_issued[2] && level3_count[4:2] > level4_issued)
        issue_level4 = 1'b1;
      else if (level4_last)
        direct_level4 = 1'b1;
      else if (level5_last)
        issue_level5 = 1'b1;
    end
    engine_kind = {issue_level5, issue_level4 | direct_level4, issue_level3 | direct_level3, quad_left | quad_right};
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      engine_child[j] = ({49{issue_level3}} & pending[j]);
    for (int j = 0; j < 3; j++)
      engine_child[j] = engine_child[j] | ({49{direct_level3}} & collector[j+1]);
    engine_child[3] = engine_child[3] | ({49{direct_level3 | direct_level4 | issue_level5}} & engine_parent);
    engine_child[0] = engine_child[0] | ({49{quad_left}} & level1_even[0]) | ({49{quad_right}} & level1_even[2]);
    engine_child[1] = engine_child[1] | ({49{quad_left}} & level1_even[1]) | ({49{quad_right}} & level1_even[3]);
    engine_child[2] = engine_child[2] | ({49{quad_left}} & level1_word[0]) | ({49{quad_right}} & level1_right[0]);
    engine_child[3] = engine_child[3] | ({49{quad_left}} & level1_word[1]) | ({49{quad_right}} & level1_right[1]);
    for (int set = 0; set < 2; set++) begin
      for (int q = 0; q < 4; q++) begin
        logic take;
        logic take_fourth;
        int   base;
        take = (issue_level4 | direct_level4) & (level4_issued[1:0] == 2'(q)) & (l12_buf == 1'(set));
        take_fourth = issue_level4 & (level4_issued[1:0] == 2'(q)) & (l12_buf == 1'(set));
        base = 8 * (q / 2) + 2 * (q % 2);
        engine_child[0] = engine_child[0] | ({49{take}} & upper[set][base]);
        engine_child[1] = engine_child[1] | ({49{take}} & upper[set][base+1]);
        engine_child[2] = engine_child[2] | ({49{take}} & upper[set][base+4]);
        engine_child[3] = engine_child[3] | ({49{take_fourth}} & upper[set][base+5]);
      end
      for (int j = 0; j < 3; j++)
        engine_child[j] = engine_child[j] | ({49{issue_level5 & (l12_buf == 1'(set))}} & upper[set][16+j]);
    end
  end

  always_ff @(posedge gclk_stream) begin
    if (rst | start) begin
      level4_issued <= '0;
      engine_in_valid <= '0;
    end else begin
      engine_in_valid <= engine_kind;
      if (issue_level4 || direct_level4)
        level4_issued <= level4_issued + 3'd1;
    end
  end

  always_ff @(posedge gclk_stream)
    engine_in_child <= engine_child;

  dhf_pull_parent #(
    .LEVEL_ZERO (1'b0),
    .KINDS      (4)
  ) u_engine (
    .clk        (gclk_engine),
    .rst        (rst),
    .bg_shift   (bg_shift),
    .bg_table   (bg_table),
    .in_valid   (engine_in_valid),
    .in_child   (engine_in_child),
    .busy       (engine_busy),
    .out_valid  (engine_out_valid),
    .out_parent (engine_parent)
  );

  assign finished = engine_out_valid[LEVEL5];

  // Schedule checks
  // The halves run in lockstep, a level-3 quad leaves before the next one
  // completes, and level 5 goes out as soon as its last child is formed.
  always @(posedge clk) begin
    if (!rst) begin
      assert (west_valid == east_valid);
      assert (!(collect_done && pending_valid && !issue_level3));
      assert (!(level5_last && !issue_level5));
    end
  end

  // Level-2 result addresses
  logic [5:0] level2_count;

  always_ff @(posedge gclk_stream) begin
    if (rst | start)
      level2_count <= '0;
    else if (engine_out_valid[LEVEL2])
      level2_count <= level2_count + 6'd1;
  end

  // Level-1 and level-2 SRAMs
  // Set l12_buf is written by pull and the other set is read by push.
  logic         l1_ce [2];
  logic         l1_we [2];
  logic [5:0]   l1_addr [2];
  logic [255:0] l1_rdata [2];
  logic         l2_ce [2];
  logic         l2_we [2];
  logic [6:0]   l2_addr [2];
  logic [63:0]  l2_rdata [2];
  logic [255:0] l1_wdata;

  assign l1_wdata = {15'd0, level1_word[3], 15'd0, level1_word[2], 15'd0, level1_word[1], 15'd0, level1_word[0]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (l12_buf == 1'(s)) begin
        l1_we[s] = level1_valid;
        l1_ce[s] = level1_valid;
        l1_addr[s] = level1_address(level1_count);
        l2_we[s] = engine_out_valid[LEVEL2];
        l2_ce[s] = engine_out_valid[LEVEL2];
        l2_addr[s] = {1'b0, level2_address(level2_count)};
      end else begin
        l1_we[s] = 1'b0;
        l1_ce[s] = push_l1_rd;
        l1_addr[s] = push_l1_addr;
        l2_we[s] = 1'b0;
        l2_ce[s] = push_l2_rd;
        l2_addr[s] = {1'b0, push_l2_addr};
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sram
    dhf_sram_64x256 u_level1 (
      .clk   (clk),
      .ce    (l1_ce[s]),
      .we    (l1_we[s]),
      .addr  (l1_addr[s]),
      .wdata (l1_wdata),
      .rdata (l1_rdata[s])
    );

    dhf_sram_128x64 u_level2 (
      .clk   (clk),
      .ce    (l2_ce[s]),
      .we    (l2_we[s]),
      .addr  (l2_addr[s]),
      .wdata ({15'd0, engine_parent}),
      .rdata (l2_rdata[s])
    );
  end

  // Push reads
  // The set is taken with the read, so a read issued just before the sets swap
  // still returns the set it addressed.
  logic             l1_read_set;
  logic             l2_read_set;
  logic [3:0][48:0] push_l1_q;
  logic [48:0]      push_l2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_read_set <= 1'b0;
      l2_read_set <= 1'b0;
    end else begin
      if (push_l1_rd)
        l1_read_set <= ~l12_buf;
      if (push_l2_rd)
        l2_read_set <= ~l12_buf;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      push_l1_q[j] <= l1_rdata[l1_read_set][64*j +: 49];
    push_l2_q <= l2_rdata[l2_read_set][48:0];
  end

  assign push_l1_data = {15'd0, push_l1_q[3], 15'd0, push_l1_q[2], 15'd0, push_l1_q[1], 15'd0, push_l1_q[0]};
  assign push_l2_data = {15'd0, push_l2_q};

  for (genvar k = 0; k < 21; k++) begin : g_push_upper
    assign push_l345[64*k +: 64] = {15'd0, upper[~l12_buf][k]};
  end

endmodule
