// Push half of the pull-push pyramid, and the eye output port.
// After start we push levels 4 and 3 from the pulled level-3 to level-5 flops, then keep one
// pushed level-2 row and two pushed level-1 rows just ahead of the eye, reading the pulled levels
// 2 and 1 as we go. One blend lane serves levels 4 to 2 and two serve level 1, which is exactly
// the rate of one eye beat a cycle. Level 0 is a select between a covered level-0 pixel and its
// pushed level-1 parent.
module dhf_push (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  output logic              busy,
  output logic              push_rd,
  output logic [4:0]        push_row,
  output logic [1:0]        push_word,
  input  logic [255:0]      west_data,
  input  logic [255:0]      east_data,
  output logic              push_l1_rd,
  output logic [5:0]        push_l1_addr,
  input  logic [255:0]      push_l1_data,
  output logic              push_l2_rd,
  output logic [5:0]        push_l2_addr,
  input  logic [63:0]       push_l2_data,
  input  logic [21*64-1:0]  push_l345,
  output logic [239:0]      eye_data,
  output logic              eye_valid,
  input  logic              eye_ready,
  input  logic              port_rst,
  output logic              eye_idle,
  output logic              tile_out
);

  localparam logic [1:0] LEVEL2 = 2'd0;
  localparam logic [1:0] LEVEL3 = 2'd1;
  localparam logic [1:0] LEVEL4 = 2'd2;

  // Pushed pixels, colour only
  logic [29:0] level4 [4];
  logic [29:0] level3 [16];
  logic [29:0] level2 [8];
  logic [29:0] level1 [2][16];

  logic gclk;

  dhf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Tile state
  logic       accept;
  logic [6:0] accept_count;
  logic       last_accept;

  assign last_accept = accept && accept_count == 7'd127;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      accept_count <= '0;
    end else begin
      done <= last_accept;
      if (start)
        busy <= 1'b1;
      else if (last_accept)
        busy <= 1'b0;
      if (start)
        accept_count <= '0;
      else if (accept)
        accept_count <= accept_count + 7'd1;
    end
  end

  assign tile_out = done;

  // Upper lane order
  // A child must be issued at least four cycles after its parent, so both level-4 rows go first.
  // Level-2 row 1 goes ahead of level-3 rows 2 and 3, which only level-2 row 4 needs.
  logic [3:0] upper_segment;
  logic [2:0] upper_x;
  logic [1:0] upper_level;
  logic [2:0] upper_y;
  logic [2:0] upper_last_x;

  always_comb begin
    upper_level = LEVEL2;
    upper_y = 3'(upper_segment - 4'd6);
    upper_last_x = 3'd7;
    case (upper_segment)
      4'd0: begin
        upper_level = LEVEL4;
        upper_y = 3'd0;
        upper_last_x = 3'd1;
      end
      4'd1: begin
        upper_level = LEVEL4;
        upper_y = 3'd1;
        upper_last_x = 3'd1;
      end
      4'd2: begin
        upper_level = LEVEL3;
        upper_y = 3'd0;
        upper_last_x = 3'd3;
      end
      4'd3: begin
        upper_y = 3'd0;
      end
      4'd4: begin
        upper_level = LEVEL3;
        upper_y = 3'd1;
        upper_last_x = 3'd3;
      end
      4'd5: begin
        upper_y = 3'd1;
      end
      4'd6: begin
        upper_level = LEVEL3;
        upper_y = 3'd2;
        upper_last_x = 3'd3;
      end
      4'd7: begin
        upper_level = LEVEL3;
        upper_y = 3'd3;
        upper_last_x = 3'd3;
      end
      default: ;
    endcase
  end

  // Lane pipelines
  // Stage 0 is the request cycle, the parent is read in stage 1 and the level-2 or level-1 word
  // arrives in stage 2. The blend takes stages 2 and 3, and the pushed pixel is written at the end
  // of stage 4.
  logic [4:0] upper_valid;
  logic [1:0] upper_level_q [5];
  logic [2:0] upper_x_q     [5];
  logic [2:0] upper_y_q     [5];
  logic [4:0] pair_valid;
  logic [6:0] pair_index    [5];

  // Issue counters
  // They return to zero when a tile ends, so the upper lane can issue in the start cycle. The
  // ready counts trail the requests so that a pixel they count is written in time for a request
  // issued now to read it. A level-2 pixel is counted two cycles after its request, and a
  // level-1 pair only one, because beats read level 1 a stage later than pairs read level 2.
  logic [7:0] pair_count;
  logic [7:0] pair_ready;
  logic [6:0] level2_ready;
  logic [7:0] beat_count;
  logic [2:0] outstanding;

  // Upper lane issue
  // A level-2 pixel overwrites the row that level-1 row 2y-1 reads, so it waits for that pair.
  logic       running;
  logic [6:0] upper_wait;
  logic       upper_ready;
  logic       upper_go;

  assign running = start || busy;
  assign upper_wait = {upper_y, 1'b0, upper_x} - 7'd8;
  assign upper_ready = upper_level != LEVEL2 || upper_y == 3'd0 || pair_count > {1'b0, upper_wait};
  assign upper_go = running && upper_segment != 4'd14 && upper_ready;

  // Level-1 pair issue
  // Pair j of row r needs pixel j of pushed level-2 row r/2 and overwrites row r-2, so every
  // beat of that row must have been issued.
  logic [3:0] pair_row;
  logic [2:0] pair_x;
  logic       pair_parent_ready;
  logic       pair_buffer_free;
  logic       pair_go;

  assign pair_row = pair_count[6:3];
  assign pair_x = pair_count[2:0];
  assign pair_parent_ready = level2_ready > {1'b0, pair_row[3:1], pair_x};
  assign pair_buffer_free = pair_row < 4'd2 || {1'b0, beat_count} + 9'd8 >= {2'b0, pair_row, 3'd0};
  assign pair_go = running && !pair_count[7] && pair_parent_ready && pair_buffer_free;

  // Beat issue
  // Beat 8r+k reads pushed level-1 pixels 4k to 4k+3 of row r, up to pair 2k+1. At most five
  // beats are between the level-0 read and the port.
  logic       beat_parent_ready;
  logic       beat_go;

  assign beat_parent_ready = pair_ready > {1'b0, beat_count[6:3], beat_count[1:0], 1'b1};
  assign beat_go = running && !beat_count[7] && beat_parent_ready && (outstanding != 3'd5 || accept);

  assign eye_idle = outstanding == 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= '0;
    else
      outstanding <= outstanding + {2'd0, beat_go} - {2'd0, accept};
  end

  always_ff @(posedge clk) begin
    if (rst || last_accept) begin
      upper_segment <= '0;
      upper_x <= '0;
      level2_ready <= '0;
      pair_count <= '0;
      pair_ready <= '0;
      beat_count <= '0;
    end else begin
      if (upper_go && upper_x == upper_last_x) begin
        upper_segment <= upper_segment + 4'd1;
        upper_x <= '0;
      end else if (upper_go) begin
        upper_x <= upper_x + 3'd1;
      end
      if (upper_valid[1] && upper_level_q[1] == LEVEL2)
        level2_ready <= level2_ready + 7'd1;
      if (pair_go)
        pair_count <= pair_count + 8'd1;
      if (pair_valid[0])
        pair_ready <= pair_ready + 8'd1;
      if (beat_go)
        beat_count <= beat_count + 8'd1;
    end
  end

  // Read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      push_l2_rd <= 1'b0;
      push_l1_rd <= 1'b0;
      push_rd <= 1'b0;
    end else begin
      push_l2_rd <= upper_go && upper_level == LEVEL2;
      push_l1_rd <= pair_go;
      push_rd <= beat_go;
    end
  end

  always_ff @(posedge clk) begin
    push_l2_addr <= {upper_y, upper_x};
    push_l1_addr <= {pair_row, pair_x[2:1]};
    push_row <= beat_count[6:2];
    push_word <= beat_count[1:0];
  end

  // Upper lane pipeline
  always_ff @(posedge clk) begin
    if (rst)
      upper_valid <= '0;
    else
      upper_valid <= {upper_valid[3:0], upper_go};
  end

  always_ff @(posedge clk) begin
    upper_level_q[0] <= upper_level;
    upper_x_q[0] <= upper_x;
    upper_y_q[0] <= upper_y;
    for (int s = 1; s < 5; s++) begin
      upper_level_q[s] <= upper_level_q[s - 1];
      upper_x_q[s] <= upper_x_q[s - 1];
      upper_y_q[s] <= upper_y_q[s - 1];
    end
  end

  // pulled level-3 or level-4 pixel, selected in stage 1
  logic [4:0]  pulled_index;
  logic [63:0] pulled_pixel;
  logic [36:0] pulled_child;

  assign pulled_index = upper_level_q[1] == LEVEL4 ? {3'b100, upper_y_q[1][0], upper_x_q[1][0]}
                                                   : {1'b0, upper_y_q[1][1:0], upper_x_q[1][1:0]};
  assign pulled_pixel = push_l345[64*pulled_index +: 64];

  // pushed parent, also selected in stage 1
  // The blend takes it from a register, because a select by level in front of the subtraction
  // would not fit in the cycle.
  logic [2:0]  upper_parent_x;
  logic [2:0]  upper_parent_y;
  logic [29:0] upper_parent;
  logic [29:0] upper_parent_q;
  logic        upper_pulled;

  assign upper_parent_x = upper_x_q[1] >> 1;
  assign upper_parent_y = upper_y_q[1] >> 1;

  always_comb begin
    upper_parent = level3[{upper_parent_y[1:0], upper_parent_x[1:0]}];
    if (upper_level_q[1] == LEVEL4)
      upper_parent = push_l345[20*64 +: 30];
    else if (upper_level_q[1] == LEVEL3)
      upper_parent = level4[{upper_parent_y[0], upper_parent_x[0]}];
  end

  always_ff @(posedge gclk) begin
    pulled_child <= {pulled_pixel[48:42], pulled_pixel[29:0]};
    upper_parent_q <= upper_parent;
    upper_pulled <= upper_level_q[1] != LEVEL2;
  end

  // stage 2 child
  logic [36:0] upper_child;
  logic [29:0] upper_pushed;

  assign upper_child = upper_pulled ? pulled_child : {push_l2_data[48:42], push_l2_data[29:0]};

  dhf_push_blend u_upper_blend (
    .clk      (gclk),
    .child    (upper_child[29:0]),
    .coverage (upper_child[36:30]),
    .parent   (upper_parent_q),
    .pushed   (upper_pushed)
  );

  // stage 4 write
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (upper_valid[4] && upper_level_q[4] == LEVEL4 && {upper_y_q[4][0], upper_x_q[4][0]} == 2'(i))
        level4[i] <= upper_pushed;
    end
    for (int i = 0; i < 16; i++) begin
      if (upper_valid[4] && upper_level_q[4] == LEVEL3 && {upper_y_q[4][1:0], upper_x_q[4][1:0]} == 4'(i))
        level3[i] <= upper_pushed;
    end
    for (int i = 0; i < 8; i++) begin
      if (upper_valid[4] && upper_level_q[4] == LEVEL2 && upper_x_q[4] == 3'(i))
        level2[i] <= upper_pushed;
    end
  end

  // Level-1 pipeline
  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= '0;
    else
      pair_valid <= {pair_valid[3:0], pair_go};
  end

  always_ff @(posedge clk) begin
    pair_index[0] <= pair_count[6:0];
    for (int s = 1; s < 5; s++)
      pair_index[s] <= pair_index[s - 1];
  end

  // parent, read in stage 1
  // A level-2 pixel counted by level2_ready may still be on its way into level2 in this cycle,
  // so it is taken from the upper blend's output then.
  logic        pair_bypass;
  logic [29:0] pair_parent;
  logic [1:0]  pair_high;

  assign pair_bypass = upper_valid[4] && upper_level_q[4] == LEVEL2 && upper_x_q[4] == pair_index[1][2:0];

  always_ff @(posedge gclk) begin
    pair_parent <= pair_bypass ? upper_pushed : level2[pair_index[1][2:0]];
    pair_high <= {2{pair_index[1][0]}};
  end

  // two pixels of the level-1 word, one parent
  // Each pixel has its own copy of the half select.
  logic [29:0] pair_pushed [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [63:0] pair_pixel;

    assign pair_pixel = pair_high[p] ? push_l1_data[128+64*p +: 64] : push_l1_data[64*p +: 64];

    dhf_push_blend u_blend (
      .clk      (gclk),
      .child    (pair_pixel[29:0]),
      .coverage (pair_pixel[48:42]),
      .parent   (pair_parent),
      .pushed   (pair_pushed[p])
    );
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (pair_valid[4] && pair_index[4][3] == 1'(b) && pair_index[4][2:0] == 3'(i)) begin
          level1[b][2*i] <= pair_pushed[0];
          level1[b][2*i+1] <= pair_pushed[1];
        end
      end
    end
  end

  // Beat pipeline
  // The level-0 word arrives in stage 3 and is registered before the select, because the halves
  // are placed far from the eye port.
  logic [3:0] beat_valid;
  logic [3:0] beat_row_parity;
  logic [1:0] beat_word [4];

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= '0;
    else
      beat_valid <= {beat_valid[2:0], beat_go};
  end

  always_ff @(posedge clk) begin
    beat_row_parity[0] <= beat_count[3];
    beat_word[0] <= beat_count[1:0];
    for (int s = 1; s < 4; s++) begin
      beat_row_parity[s] <= beat_row_parity[s - 1];
      beat_word[s] <= beat_word[s - 1];
    end
  end

  // Level-0 register
  logic [511:0] level0_word;
  logic [29:0]  level0_colour [8];
  logic [7:0]   level0_full;

  assign level0_word = {east_data, west_data};

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 8; l++) begin
      level0_colour[l] <= level0_word[64*l +: 30];
      level0_full[l] <= level0_word[64*l+42 +: 7] == 7'd64;
    end
  end

  // Level-0 select
  logic [29:0]  beat_parent [4];
  logic [239:0] beat_pixels;

  always_comb begin
    for (int m = 0; m < 4; m++)
      beat_parent[m] = level1[beat_row_parity[3]][{beat_word[3], 2'(m)}];
    for (int l = 0; l < 8; l++)
      beat_pixels[30*l +: 30] = level0_full[l] ? level0_colour[l] : beat_parent[l/2];
  end

  dhf_push_eye u_eye (
    .clk        (clk),
    .rst        (rst),
    .port_rst   (port_rst),
    .beat_valid (beat_valid[3]),
    .beat_data  (beat_pixels),
    .eye_data   (eye_data),
    .eye_valid  (eye_valid),
    .eye_ready  (eye_ready),
    .accept     (accept)
  );

  // The sequencer starts a tile only after the previous one is done.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(start && busy));
  end

endmodule
